# After the tree: macros join the flops' tree, port registers move toward the
# mean clock arrival, port delays follow it, then repair

# Each macro clock pin goes on the leaf net of its own clock that is driven
# nearest to it, so it is clocked like the flops around it.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend below $output }
      }
    }
    if {[llength $below] == 0} {
      lappend leaves $current
    } else {
      lappend pending {*}$below
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  return {0 0}
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  lassign [$inst getLocation] x y
  set best $net
  set distance 1e18
  foreach leaf [clock_leaves $net] {
    lassign [driver_location $leaf] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  [$inst findITerm $pin_name] connect $best
  utl::info FLW 931 "$inst_name/$pin_name on [$best getName]"
}


# Port registers that the tree clocks late are pulled toward the mean, at
# the slow corner, where the offsets are largest.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TMU_FLOW)/port_clock.tcl
port_clock_pull_in slow

# The SDC counts port budgets from the registers' mean arrival once the tree
# exists, so it is read again here and timing is repaired against it.
source $::env(TMU_SDC)

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
