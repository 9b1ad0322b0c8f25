# Scan stitching in placement order by clock branch, one clock domain per chain

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::scan_column_width [expr {6.0 * $micron}]

proc scan_flops {clock} {
  set names {}
  foreach inst [all_registers -clock $clock -cells] {
    set dbinst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$dbinst getMaster] getName]]} {
      lappend names [$dbinst getName]
    }
  }
  return $names
}

proc location {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [$inst getLocation]
}

# Snake through an even number of columns of about 6 um, so that the walk
# starts and ends at the south edge
proc walk {names} {
  set keyed {}
  foreach name $names {
    lassign [location $name] x y
    lappend keyed [list $x $y $name]
  }
  if {[llength $keyed] == 0} {
    return {}
  }
  set xs [lsort -integer [lmap item $keyed {lindex $item 0}]]
  set left [lindex $xs 0]
  set span [expr {max(1, [lindex $xs end] - $left + 1)}]
  set columns [expr {max(2, 2 * int(round($span / (2.0 * $::scan_column_width))))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $keyed {
      set index [expr {min($columns - 1, int(double([lindex $item 0] - $left) * $columns / $span))}]
      if {$index == $column} {
        lappend members $item
      }
    }
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer -index 1 $direction $members] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Flops of one clock branch (a clock gate's output, or the free clock) are
# walked together, branch after branch from south to north. A hop between
# branches bridges their skew, and such hops took most of the hold buffers
# on scan inputs (r07).
proc walk_by_branch {names} {
  set branches {}
  foreach name $names {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    dict lappend branches [$net getName] $name
  }
  set keyed {}
  dict for {net members} $branches {
    set y 0
    foreach name $members {
      set y [expr {$y + [lindex [location $name] 1]}]
    }
    lappend keyed [list [expr {$y / [llength $members]}] $net]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[walk [dict get $branches [lindex $item 1]]]
  }
  return $order
}

# The flop whose D a first synchronizer stage drives, directly or through one
# inverter or buffer
proc second_stage {name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $name] findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      return [$inst getName]
    }
    if {[regexp {^(INV|BUF)} $master] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} continue
        foreach sink [[$out getNet] getITerms] {
          set sink_inst [$sink getInst]
          if {[string match SDFH* [[$sink_inst getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
            return [$sink_inst getName]
          }
        }
      }
    }
  }
  return ""
}

# A synchronizer's first stage is kept directly ahead of its second stage, so
# that it feeds nothing else and never ends a chain.
proc keep_synchronizers {order} {
  foreach name $order {
    if {![regexp {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)} $name]} continue
    set next [second_stage $name]
    set order [lsearch -all -inline -not -exact $order $name]
    if {$next ne "" && [lsearch -exact $order $next] >= 0} {
      set index [lsearch -exact $order $next]
      set order [linsert $order $index $name]
    } else {
      set order [linsert $order 0 $name]
    }
  }
  return $order
}

proc stitch {chain order} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach name $order {
    set inst [$block findInst $name]
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the chain's last flop drives it instead.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie eq "NULL"} {
    utl::info FLW 920 "scan chain $chain: [llength $order] flops, [lindex $order 0] to [lindex $order end]"
    return
  }
  set sinks [lsearch -all -inline -not [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $sinks] == 0 && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $tie
  }
  utl::info FLW 920 "scan chain $chain: [llength $order] flops, [lindex $order 0] to [lindex $order end]"
}

# Core chains
# Chains 0 to 6 take the clk flops, cut into seven strips by x. Chain 7 takes
# the clk_csr flops.
set core [scan_flops clk]
set keyed [lmap name $core {list [lindex [location $name] 0] $name}]
set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set chains 7
set total [llength $sorted]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  stitch $chain [keep_synchronizers [walk_by_branch [lrange $sorted $first $last]]]
}

# Register-port chain
stitch 7 [keep_synchronizers [walk_by_branch [scan_flops clk_csr]]]

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  utl::error FLW 921 "$unstitched scan flops are on no chain (no clock or both clocks)"
}
