# Layout views of tmu for chip integration (make views)

set views $::env(VIEWS_DIR)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)

# Abstract
# Every layer that the block uses is blocked over the whole outline, so the
# chip routes around it, and the signal pins are reached from the die edges.
# M9 holds nothing but the supply straps, which are the supply pins, so its
# blockage is taken out again to leave them open to the chip's grid.
write_abstract_lef -bloat_occupied_layers $views/tmu.lef
set file [open $views/tmu.lef]
set text [read $file]
close $file
if {[regsub {\n    LAYER M9 ;\n[^\n]*\n} $text "\n" text] != 1} {
  error "no M9 blockage in $views/tmu.lef"
}
set file [open $views/tmu.lef w]
puts -nonewline $file $text
close $file

# Logical netlist
# Taps, fillers and decaps are left out, since they have no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/tmu.v

# Parasitics
# The kit gives one set of extraction rules, so one SPEF serves both corners.
# The via resistances are the flow's, as in its own final extraction.
source $::env(TMU_FLOW)/set_rc.tcl
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/tmu.spef
  read_spef $views/tmu.spef
} else {
  estimate_parasitics -placement
}

# Functional constraints
# The tree is built, so the port delays are written against the register
# nearest the mean clock arrival, as sign-off times them.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(TMU_SDC)
write_sdc -no_timestamp $views/tmu.sdc
