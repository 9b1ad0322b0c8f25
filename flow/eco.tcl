# Last repairs on the routed database

# Only the threshold voltage of a cell is changed here, which keeps its
# outline and pins, so every wire stays as routed and no cell moves.
# A first version that inserted hold buffers and routed their nets again in
# the same session left the detailed router with over a million violations
# (run r07), so buffers are left to the stages before routing.

# Each pass loads one corner, as sign-off does, so that every slack is read
# against that corner's own reference register. The setup pass works at SS,
# the hold pass at FF on top of the setup swaps, and the check pass at SS
# again takes back any hold swap that breaks setup.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_split.odb 5_1_grt.sdc
set pass $::env(ECO_PASS)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco_swaps.tcl"}]

# Parasitics from the routed wires
# Extraction drops the router's patch wires from the database in memory, and
# a database written after it broke the minimum-area and via-enclosure rules
# (r07), so these sessions write only lists of swaps, and flow/eco_apply.tcl
# makes them on the routed database. The first pass extracts, the others read
# its SPEF, since a swap moves no wire.
if {$pass eq "setup"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

# Constraints
# Port budgets count from the registers' mean clock arrival, which the SDC
# takes when it is read. It is read after the parasitics, since a mean taken
# without wires picked a register 15 ps early and moved every port budget by
# 17 ps against sign-off (r07).
set ::clock_tree_built 1
source $::env(TMU_SDC)
set_propagated_clock [all_clocks]

set routed_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# Swaps of the earlier passes
proc eco_swap {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 946 "no instance $name or master $master_name"
  }
  $inst swapMaster $master
}
set earlier {}
if {[info exists ::env(ECO_INPUT)]} {
  set lines [split [string trim [read [open $::env(RESULTS_DIR)/$::env(ECO_INPUT)]]] "\n"]
  foreach line $lines {
    if {$line eq ""} continue
    eval $line
    dict set earlier [lindex $line 1] [lindex $line 2]
  }
  utl::info FLW 948 "[dict size $earlier] swaps of the earlier passes applied"
}

# Timing names leave brackets bare, and the database escapes them
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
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
  # A hold swap keeps the setup margin; a setup swap keeps hold met.
  set floor [expr {$side eq "min" ? $::eco_setup_margin * 1e-12 : 0}]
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
        set inst [find_inst $name]
        if {$inst eq "NULL"} continue
        set old [$inst getMaster]
        # A scan flop may go to a slower threshold voltage for hold, where a
        # scan-in path has no other cell left to slow down, and to a faster
        # one for setup, where every logic cell of the path is already in the
        # fastest (run r18: -7.6 ps left from a launching flop in low Vt).
        set fixed {^(DFF|ICG|DHL|DLL|ASYNC)}
        if {[regexp $fixed [$old getName]] || [$old isBlock]} continue
        set new [vt_variant [$old getName] $side]
        if {$new eq "" || $new eq "NULL"} continue
        set before [sta::worst_slack_cmd $side]
        set before_other [sta::worst_slack_cmd $other]
        set before_tns [sta::total_negative_slack_cmd $side]
        $inst swapMaster $new
        set after [sta::worst_slack_cmd $side]
        set after_other [sta::worst_slack_cmd $other]
        set after_tns [sta::total_negative_slack_cmd $side]
        if {($after_other < $floor && $after_other < $before_other) || $after < $before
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

# Setup margin on port paths
# Port paths within the margin get the same swaps, each kept only if its
# endpoint gains and hold stays met. The margin covers the reference
# register that sign-off picks for the mean clock arrival, which can differ
# by a few ps from this session's.
proc vt_margin {margin {scope ports}} {
  set swapped 0
  set inputs [get_ports {pix_* l2_* csr_*} -filter "direction == input"]
  set outputs [get_ports {pix_* l2_* csr_*} -filter "direction == output"]
  set searches [expr {$scope eq "ports" ? [list [list -from $inputs] [list -to $outputs]] : [list [list]]}]
  foreach round {1 2 3 4} {
    # A search frees the paths of the one before, so each list is read at once.
    set path_cells {}
    foreach search $searches {
      set paths [find_timing_paths {*}$search -path_delay max -slack_max $margin \
        -group_path_count 200 -endpoint_path_count 1]
      foreach path $paths {
        set end [get_property $path endpoint]
        set endpoint [list [expr {[get_property $end is_port] ? "get_ports" : "get_pins"}] [get_full_name $end]]
        set cells {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
          }
        }
        lappend path_cells [list $endpoint [lreverse $cells]]
      }
    }
    utl::info FLW 947 "round $round: [llength $path_cells] $scope paths within [format %g $margin] ps"
    if {[llength $path_cells] == 0} break
    set changed 0
    foreach entry $path_cells {
      lassign $entry endpoint cells
      set pin [[lindex $endpoint 0] [lindex $endpoint 1]]
      if {[catch {get_property $pin slack_max}]} continue
      foreach name $cells {
        if {[get_property $pin slack_max] >= $margin} break
        set inst [find_inst $name]
        if {$inst eq "NULL"} continue
        set old [$inst getMaster]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$old getName]] || [$old isBlock]} continue
        set new [vt_variant [$old getName] max]
        if {$new eq "" || $new eq "NULL"} continue
        set before [get_property $pin slack_max]
        set before_hold [sta::worst_slack_cmd min]
        set before_setup [sta::worst_slack_cmd max]
        $inst swapMaster $new
        set after [get_property $pin slack_max]
        set after_hold [sta::worst_slack_cmd min]
        set after_setup [sta::worst_slack_cmd max]
        if {$after <= $before || ($after_hold < 0 && $after_hold < $before_hold) || $after_setup < $before_setup} {
          $inst swapMaster $old
        } else {
          incr swapped
          incr changed
        }
      }
    }
    if {$changed == 0} break
  }
  return $swapped
}

# Setup margin
# Routed setup at SS ended at +0.53 ps in run r11 and +0.72 ps in r12,
# since the swaps stopped at the first non-negative slack. Every path is now
# worked to 5 ps, each swap kept only where its endpoint gains, no other
# setup path loses and hold stays met, and the hold pass keeps it.
set ::eco_setup_margin 5
set swapped_setup 0
set swapped_hold 0
set taken_back 0
lassign [report_slack "$pass pass, routed"] setup hold
if {$pass eq "setup"} {
  set swapped_setup [vt_repair max]
  incr swapped_setup [vt_margin 30]
  incr swapped_setup [vt_margin $::eco_setup_margin all]
} elseif {$pass eq "hold"} {
  set swapped_hold [vt_repair min]
} else {
  # A hold swap on a path that now fails setup goes back to its setup-pass cell
  set before [open $::env(RESULTS_DIR)/$::env(ECO_SETUP_SWAPS)]
  set setup_masters {}
  foreach line [split [string trim [read $before]] "\n"] {
    if {$line ne ""} { dict set setup_masters [lindex $line 1] [lindex $line 2] }
  }
  close $before
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  set path_cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  foreach name [dict keys $path_cells] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set current [[$inst getMaster] getName]
    set key [$inst getName]
    set wanted [expr {[dict exists $setup_masters $key] ? [dict get $setup_masters $key] : [dict get $routed_masters $key]}]
    if {$current ne $wanted} {
      $inst swapMaster [[ord::get_db] findMaster $wanted]
      incr taken_back
    }
  }
  utl::info FLW 949 "$taken_back hold swaps taken back on failing setup paths"
}
report_slack "$pass pass, swaps made"

# Slew margin
# Sign-off's extraction gave scan-enable pins 336 ps at SS against the 320 ps
# limit where the flow saw them inside it (r07). Drivers of pins above 280 ps
# go to the fastest threshold voltage of their footprint while hold stays met.
set swapped_slew 0
if {$pass eq "setup"} {
  set_max_transition 280 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set swapped_slew 0
  foreach name [dict keys $drivers] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} continue
    set old [$inst getMaster]
    set fastest $old
    while {[set next [vt_variant [$fastest getName] max]] ne "" && $next ne "NULL"} {
      set fastest $next
    }
    if {$fastest eq $old} continue
    set before_hold [sta::worst_slack_cmd min]
    $inst swapMaster $fastest
    if {[sta::worst_slack_cmd min] < 0 && [sta::worst_slack_cmd min] < $before_hold} {
      $inst swapMaster $old
    } else {
      incr swapped_slew
    }
  }
  utl::info FLW 944 "[dict size $drivers] drivers of pins over 280 ps, $swapped_slew set faster"
}
utl::info FLW 943 "$swapped_setup cells swapped for setup, $swapped_hold for hold"

# Swaps for flow/eco_apply.tcl
set swaps [open $::env(RESULTS_DIR)/$output w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $routed_masters [$inst getName]] ne $master} {
    puts $swaps [list eco_swap [$inst getName] $master]
    incr count
  }
}
close $swaps
utl::info FLW 945 "$count swaps written to $output"
