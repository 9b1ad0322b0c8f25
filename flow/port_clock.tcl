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

# Every register on a port path, scan chain ends included
# Sign-off holds every register that a port reaches, or that reaches a port,
# to the window around the mean, and the scan ports count as well. The first
# and last flop of each chain are port registers then, although no data
# port reaches them. port_clock_registers above lists only the worst path's
# register of each output, for the delay buffers' rule.
proc port_clock_all_registers {} {
  set registers {}
  set inputs [get_ports {pix_* l2_* csr_* scan_in*} -filter "direction == input"]
  set outputs [get_ports {pix_* l2_* csr_* scan_out*} -filter "direction == output"]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set registers [get_full_name $cell] 1 }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { dict set registers [get_full_name $cell] 1 }
  }
  return $registers
}

# Scan chain ends near the mean clock arrival
# Scan stitching picks each chain's first and last flop by place, before
# the tree exists, and any flop can lie anywhere in the tree's spread of
# about 130 ps, against a window of 44 ps either side of the mean. In runs
# r11 to r13 the first flop of chain 5 (u_env.apply_sum[82]) came 44 to 45 ps
# early at SS. Once the tree is built, each end of chains 0 to 6 goes to the
# nearest flop whose clock arrives within a few ps of the mean at both
# corners. Only SI pins are joined anew: the chosen flop leaves the chain it
# was in, whose neighbours are joined, so chains can differ by a flop or two.

# The SI pin reached from a net through buffers and inverters
proc scan_next_si {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return ""
}

# The net on the QN pin of the flop that a net's value comes from, through
# buffers and inverters, and the pin on the last hop
proc scan_previous {net} {
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} { return [list $net $inst] }
      if {[regexp {^(BUF|INV)} $master]} { set next [[$inst findITerm A] getNet] }
      break
    }
    if {$next eq "" || $next eq "NULL"} { return {} }
    set net $next
  }
}

# Whether a net reaches a port through buffers and inverters
proc scan_reaches_port {net name} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $name} { return 1 }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
    }
  }
  return 0
}

proc port_clock_scan_ends {} {
  set block [ord::get_db_block]
  set slow [port_clock_offsets clk slow]
  set fast [port_clock_offsets clk fast]
  # Candidates: clk scan flops near the mean at both corners, and neither a
  # synchronizer stage nor the flop right after one
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $slow $name] || ![dict exists $fast $name]} continue
    if {abs([dict get $slow $name]) > 6 || abs([dict get $fast $name]) > 4} continue
    if {[regexp {(^|\.)meta} $name] || [regexp {_rst\$} $name]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    set previous [scan_previous [$si getNet]]
    if {[llength $previous] == 0} continue
    if {[regexp {(^|\.)meta} [[lindex $previous 1] getName]]} continue
    lappend candidates $inst
  }
  # Present chain ends are no candidates
  set used {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set si [scan_next_si [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {$si ne ""} { dict set used [[$si getInst] getName] 1 }
    set previous [scan_previous [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[llength $previous] > 0} { dict set used [[lindex $previous 1] getName] 1 }
  }
  set moved 0
  for {set chain 0} {$chain < 7} {incr chain} {
    foreach side {first last} {
      set port [$block findBTerm [expr {$side eq "first" ? "scan_in\[$chain\]" : "scan_out\[$chain\]"}]]
      if {$side eq "first"} {
        set end_si [scan_next_si [$port getNet]]
        set end [$end_si getInst]
      } else {
        lassign [scan_previous [$port getNet]] end_net end
      }
      set end_name [string map {\\ ""} [$end getName]]
      set offset [dict get $slow $end_name]
      lassign [$end getLocation] ex ey
      set best ""
      set best_distance 1e18
      foreach inst $candidates {
        if {[dict exists $used [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $ex) + abs($y - $ey)}]
        if {$d < $best_distance} { set best $inst; set best_distance $d }
      }
      set keep [expr {abs($offset) <= 6 && [dict exists $fast $end_name] && abs([dict get $fast $end_name]) <= 4}]
      if {$keep || $best eq "" || $best eq $end} {
        utl::info FLW 955 [format "chain %d %s flop %s stays, %+.1f ps" $chain $side $end_name $offset]
        continue
      }
      dict set used [$best getName] 1
      # The chosen flop leaves its place: its successor takes its input
      set x_si [$best findITerm SI]
      set p_net [$x_si getNet]
      set q_si [scan_next_si [[$best findITerm QN] getNet]]
      if {$q_si eq ""} {
        utl::error FLW 956 "no scan successor of [$best getName]"
      }
      set q_net [$q_si getNet]
      if {$side eq "first"} {
        # scan_in -> chosen -> old first flop
        set in_net [$end_si getNet]
        $x_si disconnect
        $end_si disconnect
        $q_si disconnect
        $x_si connect $in_net
        $end_si connect $q_net
        $q_si connect $p_net
      } else {
        # old last flop -> chosen -> scan_out
        set hop ""
        foreach iterm [$end_net getITerms] {
          if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]
                && [scan_reaches_port [[$inst findITerm Y] getNet] "scan_out\[$chain\]"]} { set hop $iterm }
          }
        }
        set end_qn [[$end findITerm QN] getNet]
        $q_si disconnect
        $q_si connect $p_net
        $x_si disconnect
        $x_si connect $end_qn
        set best_qn [[$best findITerm QN] getNet]
        if {$hop ne ""} {
          $hop disconnect
          $hop connect $best_qn
        } else {
          foreach bterm [$end_net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
              $bterm disconnect
              $bterm connect $best_qn
            }
          }
        }
      }
      incr moved
      set name [string map {\\ ""} [$best getName]]
      utl::info FLW 957 [format "chain %d %s flop %s (%+.1f ps) replaced by %s (%+.1f ps slow, %+.1f fast), %.1f um away" \
        $chain $side $end_name $offset $name [dict get $slow $name] [dict get $fast $name] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return $moved
}
