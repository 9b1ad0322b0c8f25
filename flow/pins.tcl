# Pin sides by interface

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::pin_core_x0 [expr {double([$core xMin]) / $micron}]
set ::pin_scale [expr {double([$core dx]) / $micron / 170.0}]
proc at {x} {
  return [format %.3f [expr {$::pin_core_x0 + $x * $::pin_scale}]]
}

# Pixels enter west and leave east. L2 traffic goes north, above the L2
# registers at x 40-92 of the plan's 170 um core. The placer orders the pins
# within each region.
set_io_pin_constraint -pin_names {pix_in_valid pix_in_ready pix_in_data*} -region left:*
set_io_pin_constraint -pin_names {pix_out_valid pix_out_ready pix_out_data*} -region right:*
set_io_pin_constraint -pin_names {l2_*} -region top:[at 40]-[at 92]

# South: the register port and its crossing sit mid-edge with the clocks and
# resets; the scan pins spread over the whole edge, near their chains.
set_io_pin_constraint -pin_names {csr_* clk clk_csr rst_n rst_csr_n} -region bottom:[at 55]-[at 115]
set_io_pin_constraint -pin_names {scan_*} -region bottom:*
