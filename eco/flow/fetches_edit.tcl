# Line-fetch ECO: the new cells joined to release 1.1's final database
#
# Every cell of the release stays where it is. New cells go into runs of
# filler and decap cells near their loads, and only the fill that they cover
# is removed; the slivers left beside them are filled again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

# The router picks up every net whose pins change from here to the end of
# the edit, and gives it new guides.
global_route -start_incremental

proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "no instance $name"
  }
  return $inst
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Driving pin's place of a net
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [center [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [center [$bterm getBBox]]
  }
  utl::error FLW 1002 "net [$net getName] has no driver"
}

# Copies of a signal
# The release netlist buffers a signal with many loads; a tap takes the copy
# of the right polarity whose driver lies nearest the new logic, so that no
# long wire is added to the original net.
proc copies {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|HB|INV)} [$master getName]]} continue
      set output ""
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          set output [$other getNet]
        }
      }
      if {$output eq "" || $output eq "NULL"} continue
      set entry [list $output [expr {$inverted ^ [string match INV* [$master getName]]}]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

proc tap {net target} {
  set best ""
  foreach entry [copies $net] {
    lassign $entry copy inverted
    if {$inverted} continue
    set d [distance [driver_point $copy] $target]
    if {$best eq "" || $d < $best_distance} {
      set best $copy
      set best_distance $d
    }
  }
  return $best
}

proc output_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1003 "$inst_name/$pin is not connected"
  }
  return $net
}

# Places of the two groups
# The event flops sit at the L2 request register, the counters at the
# read-data register that takes them.
set l2_point [center [[find_inst {u_l2.l2_req_valid$_SDFF_PP0_}] getBBox]]
set read_points {}
for {set bit 0} {$bit < 32} {incr bit} {
  set inst [find_inst "u_csr.u_core.read_data\[$bit\]\$_SDFFCE_PN0P_"]
  lappend read_points [center [$inst getBBox]]
  set read_inst($bit) $inst
}
set x 0
set y 0
foreach point $read_points {
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
set csr_point [list [expr {$x / 32}] [expr {$y / 32}]]
utl::info FLW 1004 [format "L2 group at (%.2f, %.2f), register-file group at (%.2f, %.2f)" \
  [expr {[lindex $l2_point 0] / 1000.0}] [expr {[lindex $l2_point 1] / 1000.0}] \
  [expr {[lindex $csr_point 0] / 1000.0}] [expr {[lindex $csr_point 1] / 1000.0}]]

# Port nets
set port_net {}
set port_point {}
set l2_port_pin [[$block findBTerm l2_req_ready] getNet]
dict set port_net l2_req_ready [tap $l2_port_pin $l2_point]
dict set port_net l2_rst_qn [tap [output_net {l2_rst$_DFF_P_} QN] $l2_point]
dict set port_net l2_req_valid_qn [tap [output_net {u_l2.l2_req_valid$_SDFF_PP0_} QN] $l2_point]
dict set port_net last_c2_qn [tap [output_net {u_l2.last_c2$_SDFFE_PP0P_} QN] $l2_point]
dict set port_net csr_rst_qn [tap [output_net {csr_rst$_DFF_P_} QN] $csr_point]
dict set port_net state0_qn [tap [output_net {u_csr.u_core.state[0]$_SDFFE_PP0P_} QN] $csr_point]
dict set port_net state1_qn [tap [output_net {u_csr.u_core.state[1]$_SDFFE_PP0P_} QN] $csr_point]
dict set port_net request_sync_qn [tap [output_net {u_csr.u_request_sync.q$_DFF_P_} QN] $csr_point]
dict set port_net access_write_qn [tap [output_net {u_csr.u_core.access_write$_DFFE_PP_} QN] $csr_point]
for {set bit 0} {$bit < 14} {incr bit} {
  dict set port_net "access_word_qn\[$bit\]" \
    [tap [output_net "u_csr.u_core.access_word\[$bit\]\$_DFFE_PP_" QN] $csr_point]
}
dict for {port net} $port_net {
  dict set port_point $port [driver_point $net]
}

# Read selectors
# Each read-data D pin moves from its decode net to its selector's output.
for {set bit 0} {$bit < 32} {incr bit} {
  set d_pin [$read_inst($bit) findITerm D]
  dict set port_net "read_value_old\[$bit\]" [$d_pin getNet]
  dict set port_point "read_value_old\[$bit\]" [center [$d_pin getBBox]]
  dict set port_point "read_value_new\[$bit\]" [center [$d_pin getBBox]]
}

# Cells
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_insts {}
set flops {}
set links {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster [expr {[string match DFFHQN* $master_name] ? "SDFHx1_ASAP7_75t_L" : $master_name}]]
  if {$master eq "NULL"} {
    utl::error FLW 1006 "no master for $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1007 "cannot create $name"
  }
  lappend new_insts $inst
  if {$master eq $scan_master} {
    lappend flops $inst
  }
  dict set links $inst $pins
}

# Target of each cell
# A cell starts at its group's place and then moves, twenty times over, to
# the mean of the pins that it connects to: release pins stay put, new cells
# move along. The event flops stay at the L2 request register.
set net_cells {}
dict for {inst pins} $links {
  foreach {pin net} $pins {
    if {$pin ne "CLK"} {
      dict lappend net_cells $net $inst
    }
  }
}
set target {}
foreach inst $new_insts {
  set l2_only 1
  foreach {pin net} [dict get $links $inst] {
    if {[string match port:* $net] && ![regexp {^port:(l2_|last_c2)} $net]} {
      set l2_only 0
    }
  }
  dict set target $inst [expr {[string match "u_l2.*" [$inst getName]] || $l2_only ? $l2_point : $csr_point}]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[string match "u_l2.*" [$inst getName]]} continue
    set points {}
    foreach {pin net} [dict get $links $inst] {
      if {$pin eq "CLK"} continue
      if {[string match port:* $net]} {
        set port [string range $net 5 end]
        if {[dict exists $port_point $port]} {
          lappend points [dict get $port_point $port]
        }
        continue
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $inst} {
          lappend points [dict get $target $other]
        }
      }
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Room in the fill
# Free room is every run of filler and decap cells in a row. A cell takes the
# nearest run that fits, its covered fill cells are removed, and the rest of
# the run stays free for the next cell.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y {}
set row_orient {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set row_y [lindex $origin 1] [lindex $origin 1]
  dict set row_orient [lindex $origin 1] [$row getOrient]
}
set fill_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set runs {}
dict for {y fills} $fill_by_row {
  set row_runs {}
  set current ""
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {$current ne "" && [lindex $current 1] == $x0} {
      lset current 1 $x1
      lset current 2 [concat [lindex $current 2] [list $inst]]
    } else {
      if {$current ne ""} {
        lappend row_runs $current
      }
      set current [list $x0 $x1 [list $inst]]
    }
  }
  lappend row_runs $current
  dict set runs $y $row_runs
}
set row_list [lsort -integer [dict keys $runs]]

set removed_fill {}
proc place_in_fill {inst point} {
  global runs row_list site_width row_height row_orient removed_fill
  set width [[$inst getMaster] getWidth]
  set want_x [expr {[lindex $point 0] - $width / 2}]
  set want_y [expr {[lindex $point 1] - $row_height / 2}]
  set best ""
  foreach y $row_list {
    set dy [expr {abs($y - $want_y)}]
    if {$best ne "" && $dy >= $best_cost} continue
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run x0 x1 fills
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($want_x, $x0), $x1 - $width)}]
        set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
        set cost [expr {abs($x - $want_x) + $dy}]
        if {$best eq "" || $cost < $best_cost} {
          set best [list $y $index $x]
          set best_cost $cost
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 1011 "no room for [$inst getName]"
  }
  lassign $best y index x
  lassign [lindex [dict get $runs $y] $index] x0 x1 fills
  set left {}
  set right {}
  foreach fill $fills {
    set box [$fill getBBox]
    if {[$box xMax] <= $x} {
      lappend left $fill
    } elseif {[$box xMin] >= $x + $width} {
      lappend right $fill
    } else {
      lappend removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x $left]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1 $right]
  }
  dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

set worst_move 0
set sorted {}
foreach inst $new_insts {
  lappend sorted [list [[$inst getMaster] getWidth] $inst]
}
foreach entry [lsort -integer -decreasing -index 0 $sorted] {
  set inst [lindex $entry 1]
  set worst_move [expr {max($worst_move, [place_in_fill $inst [dict get $target $inst]])}]
}

# Leaf clock buffers
# Each group gets a buffer of the ungated register tree's leaf type, fed by
# the net that feeds the nearest ungated leaf buffer, so that its flops see
# about the latency of the other ungated flops. It sits at its flops' centre.
proc leaf_sibling {point} {
  set best ""
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_*__leaf_clk_regs" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set d [distance [center [$iterm getBBox]] $point]
      if {$best eq "" || $d < $best_distance} {
        set best [$iterm getInst]
        set best_distance $d
      }
    }
  }
  return $best
}

set leaf_buffers {}
foreach group {l2 csr} {
  set x 0
  set y 0
  set count 0
  foreach inst $flops {
    if {[string match "u_l2.*" [$inst getName]] != ($group eq "l2")} continue
    lassign [center [$inst getBBox]] px py
    incr x $px
    incr y $py
    incr count
  }
  set point [list [expr {$x / $count}] [expr {$y / $count}]]
  set sibling [leaf_sibling $point]
  set buffer [odb::dbInst_create $block [$sibling getMaster] "eco_fetch_clkbuf_$group"]
  set worst_move [expr {max($worst_move, [place_in_fill $buffer $point])}]
  dict set leaf_buffers $group [list $buffer [[$sibling findITerm A] getNet]]
  lappend new_insts $buffer
  utl::info FLW 1005 "eco_fetch_clkbuf_$group: [[$sibling getMaster] getName] for $count flops, fed like [$sibling getName]"
}
utl::info FLW 1012 [format "%d cells placed, farthest %.2f um from its target; %d fill cells removed" \
  [llength $new_insts] [expr {$worst_move / 1000.0}] [llength $removed_fill]]
# Connections
set changed {}

dict for {group entry} $leaf_buffers {
  lassign $entry buffer feed
  [$buffer findITerm A] connect $feed
  set clock [odb::dbNet_create $block "eco_fetch_clk_$group"]
  $clock setSigType CLOCK
  [$buffer findITerm Y] connect $clock
  dict set port_net "clk_$group" $clock
  lappend changed $feed
}
for {set bit 0} {$bit < 32} {incr bit} {
  set d_pin [$read_inst($bit) findITerm D]
  lappend changed [$d_pin getNet]
  $d_pin disconnect
  set net [odb::dbNet_create $block "eco_fetch_read_$bit"]
  $d_pin connect $net
  dict set port_net "read_value_new\[$bit\]" $net
}
dict for {port net} $port_net {
  if {![string match clk_* $port] && ![string match read_value_new* $port]} {
    lappend changed $net
  }
}
set added_nets 0
dict for {inst pins} $links {
  foreach {pin name} $pins {
    if {[string match port:* $name]} {
      set port [string range $name 5 end]
      if {![dict exists $port_net $port]} {
        utl::error FLW 1008 "ECO port $port has no net"
      }
      set net [dict get $port_net $port]
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        incr added_nets
      }
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1009 "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
  }
}

# Scan
# Each group's flops join the chain at the nearest scan flop on the ungated
# core clock, whose clock arrives about with theirs, in order of distance,
# and take its scan-enable net.
# Clock port of a flop, empty if a clock gate lies on the way
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $flops} {
    lappend scan_flops $inst
  }
}
foreach group {l2 csr} {
  set members {}
  foreach inst $flops {
    if {[string match "u_l2.*" [$inst getName]] == ($group eq "l2")} {
      lappend members $inst
    }
  }
  set start [center [[lindex $members 0] getBBox]]
  set best ""
  foreach inst $scan_flops {
    if {[string match "*meta*" [$inst getName]]} continue
    set d [distance [center [$inst getBBox]] $start]
    if {($best eq "" || $d < $best_distance) && [clock_port $inst] eq "clk"} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 1013 "no scan flop on the ungated core clock"
  }
  set si [$best findITerm SI]
  set chain_net [$si getNet]
  set se_net [[$best findITerm SE] getNet]
  lappend changed $chain_net $se_net
  $si disconnect

  # Order by nearest neighbour from the joining flop's scan input
  set order {}
  set here [driver_point $chain_net]
  set left $members
  while {[llength $left] > 0} {
    set next ""
    foreach inst $left {
      set d [distance [center [$inst getBBox]] $here]
      if {$next eq "" || $d < $next_distance} {
        set next $inst
        set next_distance $d
      }
    }
    lappend order $next
    set here [center [$next getBBox]]
    set left [lsearch -all -inline -not -exact $left $next]
  }
  set previous $chain_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $se_net
    set previous [[$inst findITerm QN] getNet]
  }
  $si connect $previous
  utl::info FLW 1014 "[llength $order] $group flops join the chain at [$best getName]"
}

global_connect

# Repair of the new nets
# The logic is mapped without fanout limits, so the clear, the events and
# the register selects drive up to 32 pins. Only new nets can take buffers.
set held_insts {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER" && $inst ni $new_insts} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND} && ![string match eco_fetch* [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before_repair {}
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
estimate_parasitics -placement
repair_design
set repair_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_buffers $inst
  }
}
foreach inst $repair_buffers {
  set worst_move [expr {max($worst_move, [place_in_fill $inst [center [$inst getBBox]]])}]
  lappend new_insts $inst
}
utl::info FLW 1016 [format "%d buffers on new nets, %d fill cells removed in all, farthest move %.2f um" \
  [llength $repair_buffers] [llength $removed_fill] [expr {$worst_move / 1000.0}]]
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set file [open $::env(RESULTS_DIR)/7_1_fetches_removed_fill.txt w]
puts $file [join $removed_fill "\n"]
close $file

# By name, not by handle: handles sort by memory address.
set changed_names {}
foreach net $changed {
  dict set changed_names [$net getName] $net
}
foreach name [lsort [dict keys $changed_names]] {
  set net [dict get $changed_names $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 1015 "[dict size $changed_names] release nets routed again, $added_nets nets added"
orfs_write_db $::env(RESULTS_DIR)/7_1_fetches_placed.odb

# Double spacing of the kept clock wires
# As in the leaf-clock split (flow/eco_split.tcl): read back from the routed
# database, kept clock wires under their double-spacing rule gave spacing
# markers at cell pins that the router could not clear, so kept nets lose the
# rule for the routing and get it back after.
set changed_set {}
foreach name [dict keys $changed_names] {
  dict set changed_set $name 1
}
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $changed_set [$net getName]]} {
    lappend kept_rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# Detailed route
# A pin of an untouched net that the router finds without an access point
# (DRT-1231) gets its net routed again as well. The router stops there and
# keeps the wires it has made so far, so every net of the edit loses its
# wires again before the next call. Runs r22 (only the stopped pin's net
# routed again) and r23 (every net of the edit) both ended their second call
# with the same 720 markers.
set drc_report $::env(REPORTS_DIR)/7_1_fetches_drc.rpt
set ::route_nets [lsort [dict keys $changed_names]]
foreach net [$block getNets] {
  if {[string match eco_fetch* [$net getName]]} {
    lappend ::route_nets [$net getName]
  }
}
proc route {drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[llength $pins] == 0 || $attempt == 6} {
      utl::error FLW 1017 "detailed routing failed on attempt $attempt: $message"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      # The router prints the name as the database holds it, brackets escaped.
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 1021 "no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      utl::info FLW 1018 "attempt $attempt: $pin has no access point, net [$net getName] routed again"
      if {[$net getName] ni $::route_nets} {
        lappend ::route_nets [$net getName]
      }
    }
    foreach name $::route_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
route $drc_report

# Markers left by the route
# The nets named in the report lose their wires and are routed again, up to
# three times.
for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= 3} {incr round} {
  set names {}
  foreach {line name} [regexp -all -inline {net:(\S+)} [read [open $drc_report]]] {
    dict set names $name 1
  }
  set again 0
  foreach name [lsort [dict keys $names]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$name ni $::route_nets} {
      lappend ::route_nets $name
    }
    incr again
  }
  utl::info FLW 1022 "round $round: [detailed_route_num_drvs] markers, $again nets named in them routed again"
  route $drc_report
}
foreach entry $kept_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

set violations [detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  utl::error FLW 1019 "ECO nets routed with $violations violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/7_1_fetches_antennas.log

# Fill of the slivers beside the new cells
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
utl::info FLW 1020 "[expr {[llength [$block getInsts]] - $before_fill}] fill cells added beside the new cells"
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_split.odb
