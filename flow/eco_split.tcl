# Leaf clock nets over the slew limit, and signal nets near sign-off's slew
# limit, split by a clone of their driver

# On M2 and M3 (36 to 46 ohm/um) the wire alone took register clock pins of
# long leaf nets to 66.8 ps at TT against 60 in run r09, behind BUFx24
# drivers that switch in 11 ps. Each such net keeps its near sinks, and a
# clone of its driver, placed beside it, takes the far ones.
#
# The select pass extracts at TT, the corner of the limit, and lists each
# leaf net with a clock pin over 55 ps. The split pass edits and routes
# without extraction, since a database written after extraction broke the
# minimum-area rules (r07). The check pass extracts the result at TT and
# fails above 60 ps.
source $::env(SCRIPTS_DIR)/load.tcl
set pass $::env(ECO_SPLIT_PASS)
set nets_file $::env(RESULTS_DIR)/5_4_eco_split_nets.txt

# Timing names leave brackets bare, and the database escapes them
proc db_name {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

if {$pass eq "select" || $pass eq "check"} {
  set input [expr {$pass eq "select" ? "5_3_fillcell.odb" : "5_3_split.odb"}]
  load_design $input 5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_split_$pass.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_split_$pass.spef
  set ::clock_tree_built 1
  source $::env(TMU_SDC)
  set_propagated_clock [all_clocks]

  # Clock pins of registers and macros
  set limit 55
  set nets {}
  set arrivals {}
  set worst 0
  set worst_pin ""
  set over_limit 0
  set over_60 0
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    dict set arrivals $name [list [get_property $pin arrival_max_rise] $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > 60} {
      incr over_60
    }
    if {$slew > $limit} {
      incr over_limit
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  utl::info FLW 960 [format "%s pass: %d clock pins, worst %.1f ps at %s, %d over 60 ps, %d over %d ps on %d nets" \
    $pass [dict size $arrivals] $worst $worst_pin $over_60 $over_limit $limit [llength $nets]]

  # Signal nets near the slew limit
  # Sign-off holds every pin to 320 ps at each corner, and FF reads about 5%
  # above TT. The setup pass of flow/eco.tcl only moves a driver to a faster
  # threshold voltage, which an SLVT driver already has, so every net with a
  # pin over 290 ps at TT is split here like a leaf clock net (run r24: 122
  # loads of an SLVT buffer of rob_rst at 331 ps at TT and 348 ps at FF).
  set signal_limit 290
  set signal_nets {}
  set signal_worst 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $signal_limit} continue
    set signal_worst [expr {max($signal_worst, $slew)}]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    set db_net [[ord::get_db_block] findNet [db_name $net_name]]
    if {$db_net eq "NULL" || [llength [$db_net getBTerms]] > 0 || [$db_net getSigType] ne "SIGNAL"} continue
    if {$net_name ni $nets && $net_name ni $signal_nets} {
      lappend signal_nets $net_name
    }
  }
  utl::info FLW 959 [format "%s pass: %d signal nets with a pin over %d ps at TT, worst %.1f ps" \
    $pass [llength $signal_nets] $signal_limit $signal_worst]
  if {$pass eq "check" && [llength $signal_nets] > 0} {
    utl::warn FLW 958 [format "signal pin slew %.1f ps at TT after the split, above %d ps on nets %s" \
      $signal_worst $signal_limit [join $signal_nets " "]]
  }
  lappend nets {*}$signal_nets

  # Clock arrival and slew of every pin, for the comparison after the split
  set file [open $::env(RESULTS_DIR)/5_4_eco_split_arrivals_$pass.txt w]
  dict for {name figures} $arrivals {
    puts $file [list $name {*}$figures]
  }
  close $file

  if {$pass eq "select"} {
    set file [open $nets_file w]
    foreach net $nets {
      puts $file $net
    }
    close $file
    exit
  }

  # Arrival shifts against the select pass
  # The moved sinks and every sink below a rerouted upstream net see their
  # clock arrive at a new time, and the hold margin after the swaps is thin.
  set before {}
  foreach line [split [string trim [read [open $::env(RESULTS_DIR)/5_4_eco_split_arrivals_select.txt]]] "\n"] {
    dict set before [lindex $line 0] [lindex $line 1]
  }
  set shifted 0
  set worst_shift 0
  set worst_shift_pin ""
  dict for {name figures} $arrivals {
    if {![dict exists $before $name]} continue
    set shift [expr {[lindex $figures 0] - [dict get $before $name]}]
    if {abs($shift) >= 0.5} {
      incr shifted
    }
    if {abs($shift) > abs($worst_shift)} {
      set worst_shift $shift
      set worst_shift_pin $name
    }
  }
  utl::info FLW 961 [format "check pass: %d clock pins moved by 0.5 ps or more, largest %+.1f ps at %s" \
    $shifted $worst_shift $worst_shift_pin]
  if {$worst > 60} {
    utl::error FLW 962 [format "clock pin slew %.1f ps at TT after the split, limit 60 ps" $worst]
  }
  exit
}

# Port register check
# Run once at SS and once at FF (CORNERS=slow, CORNERS=fast) on the split
# database with the check pass's parasitics. Each register on a port path,
# scan chain ends included, must lie at least 5 ps inside sign-off's window
# around its clock's mean arrival: 5% of the period, or 30 ps if more.
if {$pass eq "ports"} {
  load_design 5_3_split.odb 5_1_grt.sdc
  read_spef $::env(RESULTS_DIR)/5_4_eco_split_check.spef
  set ::clock_tree_built 1
  source $::env(TMU_SDC)
  set_propagated_clock [all_clocks]
  source $::env(TMU_FLOW)/port_clock.tcl
  set corner $::env(ECO_PORTS_CORNER)
  set registers [port_clock_all_registers]
  set file [open $::env(RESULTS_DIR)/5_4_eco_ports_$corner.txt w]
  set failed {}
  foreach clock {clk clk_csr} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set limit [expr {$window - 5.0}]
    set offsets [port_clock_offsets $clock $corner]
    set rows {}
    dict for {name offset} $offsets {
      if {[dict exists $registers $name]} { lappend rows [list $offset $name] }
    }
    if {[llength $rows] == 0} {
      utl::error FLW 975 "no port registers found on $clock"
    }
    set rows [lsort -real -index 0 $rows]
    foreach row $rows {
      puts $file [format "%s %+.2f %s" $clock {*}$row]
    }
    set early [lindex $rows 0]
    set late [lindex $rows end]
    set worst [expr {max(-[lindex $early 0], [lindex $late 0])}]
    utl::info FLW 976 [format "%s at %s: %d port registers from %+.1f ps (%s) to %+.1f ps (%s), window %.2f ps, %.2f ps to spare" \
      $clock $corner [llength $rows] [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] \
      $window [expr {$window - $worst}]]
    if {$worst > $limit} {
      lappend failed [format "%s %.2f ps from the mean, limit %.2f ps" $clock $worst $limit]
    }
  }
  close $file
  if {[llength $failed] > 0} {
    utl::error FLW 977 "port registers within 5 ps of the window's edge at $corner: [join $failed {; }]"
  }
  exit
}

# Split pass
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set nets [split [string trim [read [open $nets_file]]] "\n"]
if {[llength $nets] == 0} {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_split.odb
  exit
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rectilinear spanning tree length from the first point, by Prim
proc tree_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set length 0
  while {[llength $outside] > 0} {
    set best_index 0
    set best ""
    for {set index 0} {$index < [llength $outside]} {incr index} {
      foreach other $inside {
        set d [distance [lindex $outside $index] $other]
        if {$best eq "" || $d < $best} {
          set best $d
          set best_index $index
        }
      }
    }
    incr length $best
    lappend inside [lindex $outside $best_index]
    set outside [lreplace $outside $best_index $best_index]
  }
  return $length
}

# Delay figure of a source driving a group: distance to the farthest sink
# times wire plus pin load, with a clock pin (0.49 fF) counted as 3 um of
# wire (0.17 fF/um).
proc load_figure {source points} {
  if {[llength $points] == 0} {
    return 0
  }
  set reach 0
  foreach point $points {
    set reach [expr {max($reach, [distance $source $point])}]
  }
  set pin_load [expr {3000 * [llength $points]}]
  return [expr {double($reach) * ([tree_length [concat [list $source] $points]] + $pin_load)}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Split of each net
# Sinks are ranked by how far they lie from the driver along the line to
# their centroid. The far group is the leading run of that ranking whose
# split gives the smaller of the larger load figure of the two nets. The
# clone is placed beside its driver, so that the upstream net only gains a
# pin where it already ends. Placed among the far sinks (run r09's
# database), the clones drew up to 70 um of new upstream wire and made the
# other branches of those nets up to 9 ps later at SS.
set splits {}
set index 0
foreach name $nets {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 963 "no net $name"
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } else {
      lappend sinks [list $iterm [pin_center $iterm]]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0 || [llength $sinks] < 2} {
    utl::error FLW 964 "net $name is not a leaf net driven by a cell"
  }
  set origin [pin_center $driver]
  set middle [centroid [lmap sink $sinks {lindex $sink 1}]]
  set dx [expr {[lindex $middle 0] - [lindex $origin 0]}]
  set dy [expr {[lindex $middle 1] - [lindex $origin 1]}]
  set ranked {}
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    lappend ranked [list [expr {double($x - [lindex $origin 0]) * $dx + double($y - [lindex $origin 1]) * $dy}] $sink]
  }
  set ranked [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]
  set before [load_figure $origin [lmap sink $sinks {lindex $sink 1}]]
  set best ""
  for {set count 1} {$count < [llength $ranked]} {incr count} {
    set far [lmap sink [lrange $ranked 0 [expr {$count - 1}]] {lindex $sink 1}]
    set near [lmap sink [lrange $ranked $count end] {lindex $sink 1}]
    set figure [expr {max([load_figure $origin $near], [load_figure $origin $far])}]
    if {$best eq "" || $figure < $best} {
      set best $figure
      set best_count $count
    }
  }
  set best_target $origin
  set moved [lmap sink [lrange $ranked 0 [expr {$best_count - 1}]] {lindex $sink 0}]
  set prefix [expr {[$net getSigType] eq "CLOCK" ? "clock_split" : "slew_split"}]
  utl::info FLW 965 [format "%s: %d of %d sinks to %s_%d at (%.2f, %.2f), load figure %.0f to %.0f um2" \
    $name $best_count [llength $sinks] $prefix $index \
    [expr {[lindex $best_target 0] / 1000.0}] [expr {[lindex $best_target 1] / 1000.0}] \
    [expr {$before / 1e6}] [expr {$best / 1e6}]]
  lappend splits [list $net $driver $moved $best_target $index $prefix]
  incr index
}

# Clones placed beside their drivers
# The fillers stay out until the routing is done, as in the stages before
# this one. Every other cell is locked while the clones are legalized, so
# no routed cell moves.
remove_fillers
set clones {}
foreach split $splits {
  lassign $split net driver moved target index prefix
  set master [[$driver getInst] getMaster]
  set clone [odb::dbInst_create $block $master ${prefix}_$index]
  if {$clone eq "NULL"} {
    utl::error FLW 966 "cannot create ${prefix}_$index"
  }
  $clone setLocation [expr {[lindex $target 0] - [$master getWidth] / 2}] \
    [expr {[lindex $target 1] - [$master getHeight] / 2}]
  $clone setPlacementStatus PLACED
  lappend clones $clone
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $clones} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach clone $clones split $splits {
  set target [lindex $split 3]
  set box [$clone getBBox]
  set moved_by [distance $target [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  utl::info FLW 967 [format "[$clone getName] placed %.2f um from its target" [expr {$moved_by / 1000.0}]]
}

global_connect

# New nets
# The router picks up every net whose pins change between the two
# incremental calls, and gives it new guides.
global_route -start_incremental
set changed {}
foreach split $splits clone $clones {
  lassign $split net driver moved target index
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    lappend changed [$iterm getNet]
  }
  set split_net [odb::dbNet_create $block ${prefix}_net_$index]
  if {$split_net eq "NULL"} {
    utl::error FLW 968 "cannot create ${prefix}_net_$index"
  }
  $split_net setSigType [$net getSigType]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$clone findITerm [[$driver getMTerm] getName]] connect $split_net
  lappend changed $net $split_net
}
# By name, not by handle: handles sort by memory address.
set changed_names {}
foreach net $changed { dict set changed_names [$net getName] $net }
foreach name [lsort [dict keys $changed_names]] {
  set net [dict get $changed_names $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 969 "[llength $splits] nets split, [dict size $changed_names] nets routed again"

# Double spacing of the kept clock wires
# The tree's nets carry the CTS_NDR_* rules of double spacing. Read back
# from r09's database without any edit, their wires gave about 1,570
# spacing markers against the M1 and M2 rails at cell pins, which the
# router could not clear, although the first route had ended with none.
# Nets whose wires are kept lose their rule for the routing and get it back
# after. The router then writes their wires back as default-rule (TAPER)
# segments, at the same places and widths, since the rules double only the
# spacing.
set kept_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $net ni $changed} {
    lappend kept_rules [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 974 "[llength $kept_rules] kept nets routed without their double-spacing rule"

# Detailed route
# The router can stop on a pin of an untouched net that it finds without an
# access point (DRT-1231, a scan-enable pin on r09's database). That net is
# then routed again as well.
set drc_report $::env(REPORTS_DIR)/5_4_eco_split_drc.rpt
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
    utl::error FLW 970 "detailed routing failed on attempt $attempt: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 971 "no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    utl::info FLW 972 "attempt $attempt: $pin has no access point, net [$net getName] routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

foreach entry $kept_rules {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# A split that does not route clean is dropped: the routed database goes on
# unchanged, and the check pass holds its clock pins to the limit of 60 ps.
# In run r18 the one split net (a pin at 55.0 ps) left five shorts and a
# cut-spacing marker that no iteration cleared, nor a second route of every
# net named in them.
set violations [detailed_route_num_drvs]
if {$violations > 0 || ![design_is_routed]} {
  utl::warn FLW 980 "split nets routed with $violations violations; the split is dropped and the routed database kept"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_split.odb
  exit
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_split_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_split.odb
