# Static drop estimate of a power grid, for sizing it before routing
# Inputs by environment: GRID_ODB (placed or routed database), GRID_PDN (grid
# script to rebuild the grid with, or empty), GRID_POWER (power by instance,
# the total in watts in the last column), GRID_ZERO (layers whose resistance
# is set near zero), GRID_NET, GRID_OUT (voltage file stem)
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistances
# The flow's wire resistances (kohm/um at each layer's minimum width, and
# kohm a cut) are turned into ohm a square, which the grid analysis reads
# from the technology layers.
rename set_layer_rc sta_set_layer_rc
rename set_wire_rc sta_set_wire_rc
set ohms {}
proc set_layer_rc {args} {
  array set option $args
  set name [expr {[info exists option(-layer)] ? $option(-layer) : $option(-via)}]
  set layer [[ord::get_db_tech] findLayer $name]
  set scale [expr {[info exists option(-layer)] ? 1000.0 * [$layer getWidth] / [[ord::get_db_tech] getDbUnitsPerMicron] : 1000.0}]
  dict set ::ohms $name [expr {$option(-resistance) * $scale}]
}
proc set_wire_rc {args} {}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/set_rc.tcl
foreach layer $::env(GRID_ZERO) { dict set ohms $layer 0.0001 }
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
puts "sheet resistances: $ohms"

if {$::env(GRID_PDN) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
  source $::env(GRID_PDN)
  pdngen
}

set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set fh [open $::env(GRID_POWER)]
gets $fh
set count 0
while {[gets $fh line] >= 0} {
  set fields [split $line "\t"]
  if {![dict exists $by_name [lindex $fields 0]]} { continue }
  set inst [dict get $by_name [lindex $fields 0]]
  psm::set_inst_power $inst [sta::cmd_scene] [lindex $fields end]
  incr count
}
close $fh
puts "instances with power: $count"
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT).voltage.csv
