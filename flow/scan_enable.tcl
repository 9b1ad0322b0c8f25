# Scan-enable distribution tree

# Placement's repair buffers scan_en only where a limit is broken, so its
# last stages sat within a few ps of the slew limit. The tree is built here
# instead, by location: leaf buffers of at most 48 enable pins, then groups
# of at most 8 buffers up to one buffer, which the port's input buffer drives.

proc scan_enable_split {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_enable_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [scan_enable_split [lrange $sorted $half end] $size]]
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# Root net
# The port's input buffer stays; everything below it is taken out.
set root $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root [[$port_buffer findITerm Y] getNet]
  }
}

# Sinks and old buffers
set sinks {}
set old_buffers {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] { $iterm disconnect }
  [$inst findITerm A] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 940 "scan enable: [llength $sinks] pins, [llength $old_buffers] placement buffers taken out"

# Levels
set db [ord::get_db]
set items $sinks
set index 0
foreach {size master_name} {48 BUFx6f_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 8 BUFx12f_ASAP7_75t_L 8 BUFx16f_ASAP7_75t_L} {
  set master [$db findMaster $master_name]
  set next {}
  foreach group [scan_enable_split $items $size] {
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_$index]
    set net [odb::dbNet_create $block scan_enable_$index]
    incr index
    set x 0
    set y 0
    foreach item $group {
      [lindex $item 0] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {round($x / [llength $group])}]
    set y [expr {round($y / [llength $group])}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  utl::info FLW 941 "scan enable: [llength $next] $master_name"
  set items $next
}
foreach item $items { [lindex $item 0] connect $root }
