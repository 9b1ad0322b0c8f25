# Lapua-TMU constraints, times in ps and capacitance in fF

# Mode
# Sign-off names the mode (func or shift) in SIGNOFF_MODE. Without it the
# file gives the flow's view: functional clocks with scan_en left free, so
# that the shift paths through SI pins are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# Clocks
if {$mode eq "shift"} {
  set core_period 5000
  set csr_period 5000
} else {
  set core_period 889
  set csr_period 4000
}

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_csr -period $csr_period [get_ports clk_csr]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so they carry 10% each
# way to stand in for the missing slow and fast corners.
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Scan enable by mode
if {$mode eq "func"} {
  # Scan enable is low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan enable is high while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Each port is driven and loaded like a pin of a neighbouring block in the
# shader cluster: a mid-size buffer, and one gate input plus a short route.
# The hand-off timing models are written with port_drivers at 0, since the
# chip's own timing adds the real drivers.
if {![info exists ::port_drivers] || $::port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock [at_mean_arrival clk_csr]
set core_late $core_clock
set core_early $core_clock
set csr_late $csr_clock
set csr_early $csr_clock

# Reference registers by corner
# Sign-off loads one corner at a time, so each corner counts the port
# budgets from a register at its own mean arrival. With both corners loaded,
# the flow's single register sat 48 ps after the mean at SS and 58 ps before
# the L2 return register at FF, which cost six hold buffers on every L2 input
# and setup on the same paths (r08). The flow takes the late budgets from the
# register nearest the slow corner's mean and the early ones from the
# register nearest the fast corner's.
proc corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means $corner]
  set best ""
  set distance 1e30
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    set offset [expr {abs([dict get $corners $corner] - $mean)}]
    if {$offset < $distance} {
      set distance $offset
      set best $pin
    }
  }
  return [list -clock $name -reference_pin $best]
}
if {$mode eq "flow"} {
  set core_late [corner_reference clk slow]
  set core_early [corner_reference clk fast]
  set csr_late [corner_reference clk_csr slow]
  set csr_early [corner_reference clk_csr fast]
}

# Pixel input and output, west and east
set pixel_inputs [get_ports {pix_in_valid pix_in_data[*] pix_out_ready}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data[*]}]
set_input_delay {*}$core_late -max 356 $pixel_inputs
set_input_delay {*}$core_early -min -add_delay 0 $pixel_inputs
set_output_delay {*}$core_late -max 356 $pixel_outputs
set_output_delay {*}$core_early -min -add_delay 0 $pixel_outputs

# L2 port, north
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_data[*]}]
set l2_outputs [get_ports {l2_req_valid l2_req_data[*] l2_rsp_ready}]
set_input_delay {*}$core_late -max 489 $l2_inputs
set_input_delay {*}$core_early -min -add_delay 0 $l2_inputs
set_output_delay {*}$core_late -max 489 $l2_outputs
set_output_delay {*}$core_early -min -add_delay 0 $l2_outputs

# Register port, south, on clk_csr
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$csr_late -max 2000 $csr_inputs
set_input_delay {*}$csr_early -min -add_delay 0 $csr_inputs
set_output_delay {*}$csr_late -max 2000 $csr_outputs
set_output_delay {*}$csr_early -min -add_delay 0 $csr_outputs

# Scan, south
# Chains 0 to 6 shift on clk and chain 7 on clk_csr. The tester's budget is
# taken as 40% of the period, like the pixel ports.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_late -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_early -min -add_delay 0 $core_scan_inputs
set_output_delay {*}$core_late -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_early -min -add_delay 0 $core_scan_outputs
set_input_delay {*}$csr_late -max [expr {0.4 * $csr_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$csr_early -min -add_delay 0 [get_ports {scan_in[7]}]
set_output_delay {*}$csr_late -max [expr {0.4 * $csr_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$csr_early -min -add_delay 0 [get_ports {scan_out[7]}]

# Scan enable reaches the SE pins of both domains. It settles long before a
# capture edge, so its tree is given the whole core period. Its paths into
# clk_csr registers fall under the crossing bound below.
set_input_delay {*}$core_late -max 0 [get_ports scan_en]
set_input_delay {*}$core_early -min -add_delay 0 [get_ports scan_en]

# Resets
# rst_n and rst_csr_n are asynchronous and end in two-flop synchronizers in
# their own domains, and rst_csr_n in a second one on clk. The bound keeps
# each synchronizer within one period of its pin, and hold has no meaning for
# an asynchronous level.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $csr_period -ignore_clock_latency -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports rst_csr_n]

# Crossings between clk and clk_csr
# The request and acknowledge levels pass through two-flop synchronizers, and
# the address, write data and read data are held stable under them. Data that
# the core latches must settle within one core period, before the synchronized
# request can be seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]

# The core's acknowledge and read data must settle within one register-port
# period, ahead of the synchronizer and the read-data port register.
set_max_delay $csr_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]

# Hold between asynchronous clocks has no fixed edge pair to check. It is cut
# only into registers; every output is driven by a register of its own clock. The flow swaps
# every flop for its scan twin, which would empty a list of registers read
# before the swap, so there the cut is by clock.
if {$mode eq "flow"} {
  # Hold across the crossing, by clock, for the flow only
  set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
  # Hold across the crossing, by clock, for the flow only
  set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
} else {
  # Hold across the crossing into the core's registers
  set_false_path -hold -from [all_registers -clock clk_csr] -to [get_clocks clk]
  # Hold across the crossing into the register port's registers
  set_false_path -hold -from [get_clocks clk] -to [all_registers -clock clk_csr]
}
