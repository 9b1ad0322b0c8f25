# Read-back check of the hand-off Liberty models, run by OpenSTA (make views)

# Model timing, one model per session
# A session that holds both models times the second one with the clock tree
# of the first, so each model is read by a session of its own.
if {[info exists ::env(VIEWS_CHECK_MODEL)]} {
  read_liberty $::env(VIEWS_CHECK_MODEL)
  read_verilog $::env(VIEWS_CHECK_WRAPPER)
  link_design views_check

  create_clock -name clk -period 889 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports pix_in_valid]
  set_output_delay 0 -clock clk [get_ports pix_out_valid]
  set_load 10 [get_ports pix_out_valid]

  report_checks -from [get_ports pix_in_valid] -path_delay min_max -format full_clock
  report_checks -to [get_ports pix_out_valid] -format full_clock
  foreach side {max min} {
    if {[llength [find_timing_paths -from [get_ports pix_in_valid] -path_delay $side]] == 0} {
      error "no $side check from pix_in_valid to clk"
    }
  }
  set path [find_timing_paths -to [get_ports pix_out_valid]]
  if {[llength $path] == 0} {
    error "no arc from clk to pix_out_valid"
  }
  puts "clock_to_output [get_property [lindex [get_property $path points] end] arrival]"
  exit
}

# Wrapper around the block
set wrapper [file tempfile wrapper_path views_check.v]
puts $wrapper "module views_check (clk, pix_in_valid, pix_out_valid);"
puts $wrapper "  input clk;"
puts $wrapper "  input pix_in_valid;"
puts $wrapper "  output pix_out_valid;"
puts $wrapper "  tmu block (.clk(clk), .pix_in_valid(pix_in_valid), .pix_out_valid(pix_out_valid));"
puts $wrapper "endmodule"
close $wrapper
set ::env(VIEWS_CHECK_WRAPPER) $wrapper_path

# Both corners
foreach corner {slow fast} model [list $::env(VIEWS_SLOW_MODEL) $::env(VIEWS_FAST_MODEL)] {
  set ::env(VIEWS_CHECK_MODEL) $model
  set report [exec sta -no_init -exit [info script] 2>@1]
  puts "Model $model"
  puts $report
  if {![regexp {clock_to_output (\S+)} $report -> delay($corner)]} {
    error "no clock-to-output delay from $model"
  }
}
file delete $wrapper_path

# Slow against fast
# The kit's fast corner is about a third faster than its slow one. Models
# closer than 10% were most likely written from one session with both
# corners, where the fast model takes the slow clock-to-output delays.
puts [format "clk to pix_out_valid: %.1f ps slow, %.1f ps fast" $delay(slow) $delay(fast)]
if {$delay(fast) > 0.9 * $delay(slow)} {
  puts "FAIL: the fast model is not at least 10% faster than the slow one"
  exit 1
}
puts "PASS"
