# Instance boxes of a placed or routed database, for the layout picture
#
# openroad -exit -no_init scripts/layout_boxes.tcl, with LAYOUT_ODB and LAYOUT_BOXES set

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "FILLER*" [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $out "$kind [$inst getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  puts $out "pin [$bterm getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $out
