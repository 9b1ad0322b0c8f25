# Liberty timing model of tmu at one corner (make views)

# One corner per session. With both corners loaded, write_timing_model
# takes the clock-to-output delays of the slow corner for the fast model too,
# which hides hold problems at the next level up.
set corner $::env(VIEWS_CORNER)
set library_files [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]

foreach library $library_files {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Parasitics
# The routed layout is timed with the SPEF that this target writes. A layout
# without wires, such as the clock-tree database, is timed on placement
# estimates.
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  read_spef $::env(VIEWS_DIR)/tmu.spef
} else {
  source $::env(TMU_FLOW)/set_rc.tcl
  estimate_parasitics -placement
}

# Functional constraints with the built tree
# The ports are left without drivers, because the model would add the clock
# driver's delay to every arc and the chip's own timing adds the real driver.
set file [open $::env(TMU_SDC)]
set constraints [read $file]
close $file
if {![string match {*::port_drivers*} $constraints]} {
  error "$::env(TMU_SDC) has no switch (port_drivers) to leave the port drivers out"
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::port_drivers 0
source $::env(TMU_SDC)

# Model
# The port delays, loads and derates of the SDC are set aside while the model
# is made. The arcs hold the tree's latency and the registers' own margins.
report_checks -path_delay min_max
set name tmu_[dict get {slow ss fast ff} $corner]
set model $::env(VIEWS_DIR)/$name.lib
write_timing_model -library_name $name -cell_name tmu $model

# Supply pins
# The model gives VDD and VSS as plain inputs, which a netlist at the next
# level would leave floating. They are turned into supply pins here.
set voltage [dict get [list slow $::env(WC_VOLTAGE) fast $::env(BC_VOLTAGE)] $corner]
set file [open $model]
set text [read $file]
close $file
set supplies [format {  voltage_map (VDD, %s);\n  voltage_map (VSS, 0);\n\n  lu_table_template} $voltage]
set power {pg_pin("VDD") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }}
set ground {pg_pin("VSS") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }}
set count 0
incr count [regsub {  lu_table_template} $text [subst -nocommands -novariables $supplies] text]
incr count [regsub {pin\("VDD"\) \{[^\}]*\}} $text [subst -nocommands -novariables $power] text]
incr count [regsub {pin\("VSS"\) \{[^\}]*\}} $text [subst -nocommands -novariables $ground] text]
if {$count != 3} {
  error "supply pins of $model not found"
}
set file [open $model w]
puts -nonewline $file $text
close $file
