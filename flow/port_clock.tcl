# Port registers to the mean clock arrival
#
# The tree builder pads some gated branches with delay buffers to balance
# them against the rest, and a few of those branches hold port registers
# (the L2 fill register, the output stage). Their clock then arrives 50 ps or
# more after the mean, while sign-off allows port registers only 5% of the
# period (44 ps) either side of it. Where every port register below a delay
# buffer is late, the buffer is taken out and its sinks join its input net.
# Registers below it that are not on port paths move earlier too, and the
# timing repair that follows takes care of them.

# Mean arrival as the SDC counts it
source /opt/signoff/sdc.tcl

# Only the functional ports count; scan and resets have no such window.
proc port_clock_registers {} {
  set registers {}
  set inputs [get_ports {pix_* l2_* csr_*} -filter "direction == input"]
  set outputs [get_ports {pix_* l2_* csr_*} -filter "direction == output"]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} { dict set registers [get_full_name [get_cells -of_objects $pin]] 1 }
  }
  return $registers
}

# Each register's offset from its clock's mean arrival at the slow corner, in ps
proc port_clock_offsets {clock corner} {
  set offsets {}
  set times [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set sum 0.0
  set first [lindex [dict values $times] 0]
  if {![dict exists $first $corner]} { set corner [lindex [dict keys $first] 0] }
  dict for {pin corners} $times { set sum [expr {$sum + [dict get $corners $corner]}] }
  set mean [expr {$sum / [dict size $times]}]
  dict for {pin corners} $times {
    dict set offsets [get_full_name [$pin instance]] [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  return $offsets
}

# Registers clocked through an instance's output, through buffers and gates
proc port_clock_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|CKBUF|INV|ICG)} $master]} {
          lappend pending $next
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend sinks [string map {\\ ""} [$next getName]]
        }
      }
    }
  }
  return $sinks
}

proc port_clock_pull_in {corner} {
  set block [ord::get_db_block]
  set ports [port_clock_registers]
  set removed 0
  foreach round {1 2 3} {
    set offsets [port_clock_offsets clk $corner]
    set chosen {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set port_offsets {}
      foreach sink [port_clock_sinks $inst] {
        if {[dict exists $ports $sink] && [dict exists $offsets $sink]} {
          lappend port_offsets [dict get $offsets $sink]
        }
      }
      if {[llength $port_offsets] == 0} continue
      # The buffer goes only if every port register below it stays inside
      # the window once it has moved about one buffer delay earlier.
      if {[tcl::mathfunc::max {*}$port_offsets] > 30 && [tcl::mathfunc::min {*}$port_offsets] > 0} {
        lappend chosen $inst
      }
    }
    if {[llength $chosen] == 0} break

    # One buffer per chain and round: the one nearest the registers
    set skip {}
    foreach inst $chosen {
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        set next [$load getInst]
        if {$next eq $inst} continue
        if {[lsearch -exact $chosen $next] >= 0} { dict set skip [$inst getName] 1 }
      }
    }
    foreach inst $chosen {
      if {[dict exists $skip [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input
      }
      utl::info FLW 950 "round $round: [$inst getName] taken out of the clock tree"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
  }

  set offsets [port_clock_offsets clk $corner]
  set worst 0.0
  dict for {name offset} $offsets {
    if {[dict exists $ports $name] && abs($offset) > abs($worst)} { set worst $offset }
  }
  utl::info FLW 951 [format "%d delay buffers taken out; worst port register %+.1f ps from the mean" $removed $worst]
}
