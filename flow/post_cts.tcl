# After the tree: macros join the flops' tree, port registers move toward the
# mean clock arrival, port delays follow it, then repair

# Each macro clock pin gets a buffer of its own, a copy of the leaf buffer
# of its clock that is nearest to it, driven from that buffer's input. The
# macro is then clocked about as the flops around it are, and no leaf net
# carries a macro pin that the tree builder did not size it for.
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
  set pin [$inst findITerm $pin_name]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $net
  set distance 1e18
  foreach leaf [clock_leaves $net] {
    if {[string match macro_clock_* [$leaf getName]]} continue
    lassign [driver_location $leaf] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $leaf
    }
  }

  # A leaf that a clock gate or the port drives has no buffer to copy
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    $pin connect $best
    utl::info FLW 931 "$inst_name/$pin_name on [$best getName]"
    continue
  }

  set master [$leaf_buffer getMaster]
  set name [string map {. _ [ _ ] _ \\ {}} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$name]
  set clock_net [odb::dbNet_create $block macro_clock_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net

  # Beside the pin, outside the macro and its halo
  set macro_box [$inst getBBox]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set bx [expr {[$macro_box xMin] - 3 * [$block getDbUnitsPerMicron] - [$master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * [$block getDbUnitsPerMicron]}]
  }
  $buffer setLocation $bx [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 931 "$inst_name/$pin_name on [$buffer getName] ([$master getName]), beside [$leaf_buffer getName]"
}
global_connect

# Port registers that the tree clocks late are pulled toward the mean, at
# the slow corner, where the offsets are largest.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TMU_FLOW)/port_clock.tcl

# Branches that arrive far before or after the registers' mean are brought
# toward it (flow/clock_balance.tcl).
source $::env(TMU_FLOW)/clock_balance.tcl
clock_balance
estimate_parasitics -placement
port_clock_pull_in slow

# Each scan chain's ends go to flops near the mean clock arrival
set moved [port_clock_scan_ends]
utl::info FLW 958 "$moved scan chain ends moved to flops near the mean clock arrival"
estimate_parasitics -placement

# The SDC counts port budgets from the registers' mean arrival once the tree
# exists, so it is read again here and timing is repaired against it.
source $::env(TMU_SDC)

estimate_parasitics -placement
# Hold repair may use the kit's hold buffer HB4xp67 (regular Vt): it gives
# about 35 ps at FF for 0.102 um2, where BUFx2 gives about 15 ps for 0.073 um2,
# so a hold fix of the same size takes fewer cells and less area. The flow
# bars the kit's other xp cells (weak drive) and keeps them barred. The repair
# after global routing sets the barred list again and keeps BUFx2; a trial
# with HB4xp67 there took as many buffers (run record r17).
if {![info exists ::env(TMU_HOLD_CELL)] || $::env(TMU_HOLD_CELL) ne "BUFx2"} {
  unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_R]
}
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
