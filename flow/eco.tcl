# Last repairs on the routed database

# Only the threshold voltage of a cell is changed here, which keeps its
# outline and pins, so every wire stays as routed and no cell moves.
# A first version that inserted hold buffers and routed their nets again in
# the same session left the detailed router with over a million violations
# (run r07), so buffers are left to the stages before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_route.odb"}]

# Constraints
# Port budgets follow the routed tree, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TMU_SDC)
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
# One extraction, read into each corner on its own: a single read_spef
# leaves the fast corner with the slow one's wire delays.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 940 [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps, hold TNS %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  return [list $setup $hold]
}

lassign [report_slack "routed"] setup hold

# Swaps within a footprint
# Each cell of a failing path, from the endpoint back, goes to the faster
# (setup) or slower (hold) threshold voltage of its footprint, and keeps it
# only if the failing side improves and the other stays met or no worse.
# The resizer's own repair_timing -match_cell_footprint stopped with a
# segmentation fault on this database.
proc vt_variant {master_name side} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} { return "" }
  set next [dict get [expr {$side eq "max" ? {R L L SL SL {}} : {SL L L R R {}}}] $vt]
  if {$next eq ""} { return "" }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

proc vt_repair {side} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set swapped 0
  foreach round {1 2 3 4} {
    # Paths go stale with the first swap, so their cells are listed first.
    set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {[llength $paths] == 0} break
    set path_cells {}
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend path_cells [lreverse $cells]
    }
    foreach cells $path_cells {
      foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set old [$inst getMaster]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$old getName]] || [$old isBlock]} continue
        set new [vt_variant [$old getName] $side]
        if {$new eq "" || $new eq "NULL"} continue
        set before [sta::worst_slack_cmd $side]
        set before_other [sta::worst_slack_cmd $other]
        set before_tns [sta::total_negative_slack_cmd $side]
        $inst swapMaster $new
        set after [sta::worst_slack_cmd $side]
        set after_other [sta::worst_slack_cmd $other]
        set after_tns [sta::total_negative_slack_cmd $side]
        if {($after_other < 0 && $after_other < $before_other) || $after < $before
            || ($after == $before && $after_tns <= $before_tns)} {
          $inst swapMaster $old
        } else {
          incr swapped
        }
      }
    }
  }
  return $swapped
}

set swapped_setup [vt_repair max]
report_slack "setup swaps"
set swapped_hold [vt_repair min]
utl::info FLW 943 "$swapped_setup cells swapped for setup, $swapped_hold for hold"

report_slack "after repair"
orfs_write_db $::env(RESULTS_DIR)/$output
