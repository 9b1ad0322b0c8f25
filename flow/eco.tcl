# Last repairs on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# Constraints
# Port budgets follow the routed tree, so the SDC is read again.
set ::clock_tree_built 1
source $::env(TMU_SDC)
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
# One extraction, read into each corner on its own: a single read_spef
# leaves the fast corner with the slow one's wire delays.
proc read_routed_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 940 [format "%s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  return [list $setup $hold]
}

read_routed_parasitics 5_4_eco_before
lassign [report_slack "routed"] setup hold

set block [ord::get_db_block]
if {$setup >= 0 && $hold >= 0} {
  utl::info FLW 941 "no violations; the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair
# Fillers come out first so that new and resized cells find room. Cells as
# routed are locked through legalization, so only new and resized ones move.
remove_fillers
global_route -start_incremental
repair_timing -setup -hold \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every new, resized or moved cell are routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 942 "[dict size $changed] nets routed again"
global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_routed_parasitics 5_4_eco_after
report_slack "after repair"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
