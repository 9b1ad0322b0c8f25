# Utilization after the scan swap and SLVT share of tmu

# Inputs
# CELL_ODB is the database whose cells give the SLVT share (the final one).
# Utilization is taken from CELL_FLOORPLAN_ODB, the floorplan right after the
# scan swap (2_1_floorplan.odb), or from CELL_ODB when that is not given.
if {![info exists ::env(CELL_ODB)]} {
  puts "FAIL input: CELL_ODB is not set"
  exit 1
}
set cell_odb $::env(CELL_ODB)
set floorplan_odb $cell_odb
if {[info exists ::env(CELL_FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(CELL_FLOORPLAN_ODB)
}

# Targets
set target_utilization 53.0
set utilization_tolerance 1.0
set max_slvt_share 35.0
set failures 0

proc report {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

proc open_block {path} {
  if {![file readable $path]} {
    puts "FAIL input: cannot read $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    puts "FAIL input: $path: $message"
    exit 1
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "FAIL input: $path holds no block"
    exit 1
  }
  return [$chip getBlock]
}

# Taps, fill and decaps carry no function, so they count in neither figure.
# The kit's decaps are plain CORE cells, which is why names are tested too.
proc physical_only {master} {
  return [expr {[string match ENDCAP* [$master getType]]
                || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Utilization: standard cells plus macros over the core, after the scan swap
set block [open_block $floorplan_odb]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
if {$core_area <= 0.0} {
  puts "FAIL input: $floorplan_odb has no core area"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "INFO utilization from $floorplan_odb"
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts "FIGURE scan_flops $scan_flops"
puts "FIGURE plain_flops $plain_flops"
puts [format "FIGURE utilization_pct %.2f" $utilization]
report [expr {$scan_flops > 0 && $plain_flops == 0}] scan_swap \
  "$scan_flops scan flops and $plain_flops plain flops"
report [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] utilization \
  [format "%.2f%%, target %.0f +- %.0f" $utilization $target_utilization $utilization_tolerance]

# SLVT share: cells with an _SL master over all standard cells, physical-only
# cells and macros left out
if {$cell_odb ne $floorplan_odb} {
  set block [open_block $cell_odb]
}
set cells 0
set physical 0
set vt_counts [dict create L 0 R 0 SL 0]
# Kinds by the names that the flow gives: hold buffers (hold*), the clock
# tree's buffers, inverters and dummy loads (the tree builder's clkbuf*,
# delaybuf* and clkload*, the flow's macro_clock_buffer*, clock_pad* and
# clock_split*), and clock gates (ICG masters)
set kinds [dict create hold 0 clock_tree 0 clock_gates 0]
set kind_area [dict create all 0.0 hold 0.0 clock_tree 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[physical_only $master]} {
    incr physical
    continue
  }
  incr cells
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set kind_area all [expr {[dict get $kind_area all] + $area}]
  if {[string match hold* $name]} {
    dict incr kinds hold
    dict set kind_area hold [expr {[dict get $kind_area hold] + $area}]
  } elseif {[regexp {^(clkbuf|delaybuf|clkload|macro_clock_buffer|clock_pad|clock_split)} $name]} {
    dict incr kinds clock_tree
    dict set kind_area clock_tree [expr {[dict get $kind_area clock_tree] + $area}]
  } elseif {[string match ICG* [$master getName]]} {
    dict incr kinds clock_gates
  }
  if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
if {$cells == 0} {
  puts "FAIL input: $cell_odb has no standard cells"
  exit 1
}
set slvt_share [expr {100.0 * [dict get $vt_counts SL] / $cells}]

puts "INFO SLVT share from $cell_odb"
puts "FIGURE standard_cells $cells"
puts "FIGURE physical_only_cells $physical"
puts "FIGURE hold_buffer_cells [dict get $kinds hold]"
puts "FIGURE clock_tree_cells [dict get $kinds clock_tree]"
puts "FIGURE clock_gate_cells [dict get $kinds clock_gates]"
puts [format "FIGURE standard_cell_area_um2 %.1f" [dict get $kind_area all]]
puts [format "FIGURE hold_buffer_area_um2 %.1f" [dict get $kind_area hold]]
puts [format "FIGURE clock_tree_area_um2 %.1f" [dict get $kind_area clock_tree]]
puts "FIGURE lvt_cells [dict get $vt_counts L]"
puts "FIGURE rvt_cells [dict get $vt_counts R]"
puts "FIGURE slvt_cells [dict get $vt_counts SL]"
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
report [expr {$slvt_share <= $max_slvt_share}] slvt_share \
  [format "%.2f%% (%d of %d cells), at most %.0f%%" $slvt_share [dict get $vt_counts SL] $cells $max_slvt_share]

if {$failures > 0} {
  puts "CELL FIGURES FAIL $failures"
  exit 1
}
puts "CELL FIGURES PASS"
