# Core outline at 53% from the synthesized netlist (make outline)

set target 0.53
set aspect 1.5
set site_width 0.054
set row_height 0.27
set margin 1.08

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc master_area {master} {
  global micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Each DFFHQNxN counts as the SDFHxN that replaces it.
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFH${drive}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}

# About 1.5:1, rounded to whole rows and sites
set core_area [expr {($cell_area + $macro_area) / $target}]
set height [expr {sqrt($core_area / $aspect)}]
set rows [expr {int(round($height / $row_height))}]
set height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $height / $site_width))}]
set width [expr {$sites * $site_width}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]

puts [format "cells %d (flops %d), cell area %.1f um2 after the scan swap, macro area %.1f um2" \
  $cells $flops $cell_area $macro_area]
puts [format "core %.3f x %.3f um (%d sites x %d rows), aspect %.2f, utilization %.2f%%" \
  $width $height $sites $rows [expr {$width / $height}] $utilization]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
