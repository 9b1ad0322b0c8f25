# Clock tree balance between branches
#
# The tree builder balances each clock net on its own and pads the branches
# of the root net with delay buffers to match the subtrees below its gates,
# from its own estimate of their insertion delay. On the placed design that
# left whole branches 40 to 90 ps before the registers' mean arrival at SS
# (most of the environment unit) and others 30 to 40 ps after it, behind
# chains of up to nine delay buffers (the specification's Clock tree plan).
# Both ends are brought in here, on placement estimates at the slow corner:
# a delay buffer above registers that all arrive late is taken out, and a
# tree node above registers that all arrive early gets buffers in front of
# it. Registers and macros count alike. port_clock.tcl must be sourced.

# Offsets of every register and macro clock pin on clk from the registers'
# mean arrival at the slow corner, in ps, by pin (instance/pin)
proc clock_balance_offsets {} {
  set ::clock_balance_pins {}
  set arrivals {}
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getName] ni {CLK clk wclk rclk}} continue
      set name [string map {\\ ""} [$inst getName]]
      set pin [get_pins -quiet $name/[$mterm getName]]
      if {$pin eq ""} continue
      set on_clk 0
      foreach clock [get_property $pin clocks] {
        if {[get_property $clock name] eq "clk"} { set on_clk 1 }
      }
      if {!$on_clk} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      dict set arrivals $name/[$mterm getName] $arrival
      dict set ::clock_balance_pins $name/[$mterm getName] $iterm
      if {![$master isBlock]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  set mean [expr {$sum / $count}]
  set offsets {}
  dict for {name arrival} $arrivals {
    dict set offsets $name [expr {$arrival - $mean}]
  }
  return $offsets
}

# Tree instances whose input is on the clock
proc clock_balance_nodes {} {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [regexp {^(clkbuf|delaybuf|clock_pad|macro_clock_buffer)_} $name]} {
      lappend nodes $inst
    }
  }
  return $nodes
}

# The node's clock input
proc clock_balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

# Offsets of the registers and macros below a node, in ps from the mean
proc clock_balance_sinks {inst} {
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
        if {[regexp {^(BUF|CKBUF|INV|ICG)} [[$next getMaster] getName]]} {
          lappend pending $next
        } elseif {[[$load getMTerm] getName] in {CLK clk wclk rclk}} {
          lappend sinks [string map {\\ ""} [$next getName]]/[[$load getMTerm] getName]
        }
      }
    }
  }
  return $sinks
}

proc clock_balance_below {inst offsets} {
  set values {}
  foreach sink [clock_balance_sinks $inst] {
    if {[dict exists $offsets $sink]} { lappend values [dict get $offsets $sink] }
  }
  return $values
}

# Late side: a delay buffer goes when every register below it arrives more
# than late_ps after the mean; one buffer per chain and round.
proc clock_balance_late {late_ps} {
  set block [ord::get_db_block]
  set removed 0
  foreach round {1 2 3 4 5} {
    set offsets [clock_balance_offsets]
    set chosen {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set values [clock_balance_below $inst $offsets]
      if {[llength $values] > 0 && [tcl::mathfunc::min {*}$values] > $late_ps} {
        lappend chosen $inst
      }
    }
    if {[llength $chosen] == 0} break
    set skip {}
    foreach inst $chosen {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[lsearch -exact $chosen [$load getInst]] >= 0 && [$load getInst] ne $inst} {
          dict set skip [$inst getName] 1
        }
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
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
  }
  return $removed
}

# Early side: the highest tree nodes, or single clock pins, whose registers
# all arrive more than early_ps before the mean get buffers in front, about
# one for each step_ps missing, at most four a round.
proc clock_balance_early {early_ps step_ps master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set added 0
  foreach round {1 2 3} {
    set offsets [clock_balance_offsets]
    # Candidates: name -> {input iterm, latest offset below it}
    set early {}
    foreach inst [clock_balance_nodes] {
      set values [clock_balance_below $inst $offsets]
      if {[llength $values] == 0} continue
      set latest [tcl::mathfunc::max {*}$values]
      if {$latest < -$early_ps} {
        dict set early [$inst getName] [list [clock_balance_input $inst] $latest]
      }
    }
    dict for {name offset} $offsets {
      if {$offset >= -$early_ps} continue
      dict set early $name [list [dict get $::clock_balance_pins $name] $offset]
    }
    if {[dict size $early] == 0} break
    set padded 0
    dict for {name entry} $early {
      lassign $entry input latest
      if {$input eq "NULL"} continue
      set net [$input getNet]
      if {$net eq "NULL"} continue
      # Only the highest: a node whose driver is also early is padded there.
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver ne "" && [dict exists $early [$driver getName]]} continue
      set count [expr {min(4, max(1, int((-$latest - $early_ps / 2.0) / $step_ps)))}]
      lassign [[$input getInst] getLocation] x y
      $input disconnect
      set from $net
      for {set i 0} {$i < $count} {incr i} {
        set pad [odb::dbInst_create $block $master clock_pad_$added]
        set to [odb::dbNet_create $block clock_pad_net_$added]
        $to setSigType CLOCK
        [$pad findITerm A] connect $from
        [$pad findITerm Y] connect $to
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set from $to
        incr added
      }
      $input connect $from
      incr padded
    }
    utl::info FLW 982 "clock balance round $round: $padded early branches padded"
    if {$padded == 0} break
    estimate_parasitics -placement
  }
  return $added
}

proc clock_balance {} {
  set removed [clock_balance_late 25]
  set added [clock_balance_early 35 12 BUFx4f_ASAP7_75t_L]
  global_connect
  set offsets [clock_balance_offsets]
  set values [dict values $offsets]
  utl::info FLW 981 [format "clock balance: %d delay buffers taken out, %d buffers added; registers %+.1f to %+.1f ps from the mean at SS" \
    $removed $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
