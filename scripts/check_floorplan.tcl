# Floorplan and scan targets of tmu (make floorplan-check)

# Inputs
# CHECK_ODB is the placed database, CHECK_FLOORPLAN_ODB the floorplan after
# the scan swap, where utilization is judged.
set root [file normalize [file join [file dirname [info script]] ..]]
set results $root/build/flow/results/asap7/tmu/base
set placed_odb $results/3_place.odb
set floorplan_odb $results/2_1_floorplan.odb
set config $root/flow/config.mk
if {[info exists ::env(CHECK_ODB)]} { set placed_odb $::env(CHECK_ODB) }
if {[info exists ::env(CHECK_FLOORPLAN_ODB)]} { set floorplan_odb $::env(CHECK_FLOORPLAN_ODB) }
if {[info exists ::env(CHECK_CONFIG)]} { set config $::env(CHECK_CONFIG) }

# Targets
set target_utilization 53.0
set utilization_tolerance 1.0
set min_channel 10.0
set region_tolerance 2.0
set failures 0

proc report {ok rule detail} {
  global failures
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr failures
  }
}

# Settings
# The flow's settings, with the files that config.mk includes
set settings {}
set pending [list $config]
while {[llength $pending] > 0} {
  set path [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*include\s+\S*/([\w.]+)\s*$} $line -> included]} {
      lappend pending [file join [file dirname $path] $included]
    }
  }
  close $file
}
proc setting {name default} {
  global settings
  if {[dict exists $settings $name]} { return [dict get $settings $name] }
  return $default
}

foreach path [list $placed_odb $floorplan_odb] {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
}

# Utilization after the scan swap, at the floorplan
proc area_um2 {inst micron} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
proc utilization {block} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [area_um2 $inst $micron]}]
  }
  return [expr {100.0 * $used / $core_area}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set swapped 0
set plain 0
foreach inst [$floorplan_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} { incr swapped }
  if {[string match DFF* $name]} { incr plain }
}
set value [utilization $floorplan_block]
report [expr {$plain == 0 && $swapped > 0 && abs($value - $target_utilization) <= $utilization_tolerance}] \
  utilization [format "%.2f%% at the floorplan with %d scan flops and %d plain flops, target %.0f +- %.0f" \
  $value $swapped $plain $target_utilization $utilization_tolerance]

# Placed database
read_db $placed_odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}
puts [format "INFO utilization of the placed database %.2f%%" [utilization $block]]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set scale [expr {($core_x1 - $core_x0) / 170.0}]
set core_height [expr {$core_y1 - $core_y0}]
proc plan_x {x} {
  global core_x0 scale
  return [expr {$core_x0 + $x * $scale}]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set macros [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}
report [expr {[dict size $macros] == 10}] macro_count "[dict size $macros] macros, 10 expected"

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

dict for {name macro} $macros {
  lassign $macro x0 y0 x1 y1 orient master status
  report [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] \
    inside "$name ($x0 $y0 $x1 $y1) within the core"
  report [expr {$status in {FIRM LOCKED COVER}}] fixed "$name is $status"
  dict for {other box} $macros {
    if {$other ne $name && [string compare $name $other] < 0 && [overlaps $macro $box]} {
      report 0 overlap "$name overlaps $other"
    }
  }
}

# Pin edges and channels
# The signal pins of every macro are on its left edge, so R0 and MX face west
# and MY and R180 face east. In front of the pin edge there must be a channel
# of at least 10 um inside the core and clear of other macros.
proc facing {orient} {
  if {$orient in {R0 MX}} { return west }
  if {$orient in {MY R180}} { return east }
  return none
}

proc channel {name} {
  global macros min_channel
  lassign [dict get $macros $name] x0 y0 x1 y1 orient
  if {[facing $orient] eq "west"} {
    return [list [expr {$x0 - $min_channel}] $y0 $x0 $y1]
  }
  return [list $x1 $y0 [expr {$x1 + $min_channel}] $y1]
}

# The nearest macro across the channel in front of the pin edge, and its gap
proc across {name} {
  global macros
  lassign [dict get $macros $name] x0 y0 x1 y1 orient
  set best ""
  set gap 1e9
  dict for {other box} $macros {
    if {$other eq $name} continue
    lassign $box ox0 oy0 ox1 oy1
    if {!($oy0 < $y1 && $y0 < $oy1)} continue
    if {[facing $orient] eq "west" && $ox1 <= $x0 && $x0 - $ox1 < $gap} {
      set gap [expr {$x0 - $ox1}]
      set best $other
    }
    if {[facing $orient] eq "east" && $ox0 >= $x1 && $ox0 - $x1 < $gap} {
      set gap [expr {$ox0 - $x1}]
      set best $other
    }
  }
  return [list $best $gap]
}

dict for {name macro} $macros {
  lassign $macro x0 y0 x1 y1 orient master
  set side [facing $orient]
  report [expr {$side ne "none"}] pin_edge "$name is $orient, pins face $side"
  lassign [channel $name] cx0 cy0 cx1 cy1
  set clear [expr {$cx0 >= $core_x0 - 1e-6 && $cx1 <= $core_x1 + 1e-6}]
  dict for {other box} $macros {
    if {$other ne $name && [overlaps [list $cx0 $cy0 $cx1 $cy1] $box]} {
      set clear 0
    }
  }
  lassign [across $name] partner gap
  report $clear channel [format "%s has %.2f um in front of its pins (%s)" $name \
    [expr {$partner eq "" ? ($side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1) : $gap}] \
    [expr {$partner eq "" ? "core edge" : $partner}]]
}

# Plan regions and facing
proc in_unit {name unit} {
  return [expr {[string first $unit $name] >= 0}]
}
proc check_region {name x_low x_high y_low y_high} {
  global macros region_tolerance
  lassign [dict get $macros $name] x0 y0 x1 y1
  set ok [expr {$x0 >= $x_low - $region_tolerance && $x1 <= $x_high + $region_tolerance
    && $y0 >= $y_low - $region_tolerance && $y1 <= $y_high + $region_tolerance}]
  report $ok region [format "%s at x %.1f-%.1f y %.1f-%.1f, plan x %.1f-%.1f y %.1f-%.1f" \
    $name $x0 $x1 $y0 $y1 $x_low $x_high $y_low $y_high]
}

set north_half [expr {$core_y0 + $core_height / 2}]
set first_cache {}
set second_cache {}
dict for {name macro} $macros {
  lassign $macro x0 y0 x1 y1 orient master
  if {$master eq "fakeram7_64x28" && [in_unit $name u_fetch1]} {
    lappend first_cache $name
    check_region $name [plan_x 40] [plan_x 80] $north_half $core_y1
  } elseif {$master eq "fakeregfile_128x64" && [in_unit $name u_fetch1]} {
    check_region $name [plan_x 40] [plan_x 80] $core_y0 $north_half
    report [expr {[facing $orient] eq "west"}] facing "$name faces [facing $orient], west expected"
  } elseif {$master eq "fakeram7_256x32" && [in_unit $name u_fetch2]} {
    lappend second_cache $name
    check_region $name [plan_x 92] [plan_x 146] $north_half $core_y1
    report [expr {abs($y1 - $core_y1) < 0.3}] north_edge [format "%s top at %.2f, core top %.2f" $name $y1 $core_y1]
  } elseif {$master eq "fakeregfile_64x64" && [in_unit $name u_rob]} {
    check_region $name [plan_x 146] [plan_x 170] $core_y0 $core_y1
    report [expr {[facing $orient] eq "west"}] facing "$name faces [facing $orient], west expected"
  } else {
    report 0 role "$name ($master) has no place in the plan"
  }
}

# Banks face a partner of their own cache across their channel.
foreach group [list $first_cache $second_cache] {
  foreach name $group {
    lassign [across $name] partner gap
    set ok [expr {$partner in $group && $gap >= $min_channel && $gap <= $min_channel + 3.0}]
    if {$ok} {
      lassign [across $partner] back
      set ok [expr {$back eq $name}]
    }
    report $ok facing [format "%s faces %s across %.2f um" $name [expr {$partner eq "" ? "nothing" : $partner}] $gap]
  }
}

# Keep-outs
# No row reaches into a macro's halo, so no standard cell can be legalized
# there. A legalized database (every cell on a row site) must also have no
# cell in a halo. After global placement alone cells still overlap macros,
# which the legalizer clears, so there only the rows are judged.
set halo_x [setting MACRO_ROWS_HALO_X 2]
set halo_y [setting MACRO_ROWS_HALO_Y 2]
set halos {}
dict for {name macro} $macros {
  lassign $macro x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $halo_x + 1e-6}] [expr {$y0 - $halo_y + 1e-6}] \
    [expr {$x1 + $halo_x - 1e-6}] [expr {$y1 + $halo_y - 1e-6}] $name]
}

set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach halo $halos {
    if {[overlaps $area $halo]} {
      incr bad_rows
    }
  }
}
report [expr {$bad_rows == 0}] keep_out_rows "$bad_rows rows within $halo_x x $halo_y um of a macro"

set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set rows $row_y [list $row_x [[$row getSite] getWidth]]
}
set legalized 1
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
  if {$legalized} {
    lassign [$inst getOrigin] x y
    if {![dict exists $rows [$box yMin]]} {
      set legalized 0
    } else {
      lassign [dict get $rows [$box yMin]] row_x site_width
      if {([$box xMin] - $row_x) % $site_width != 0} { set legalized 0 }
    }
  }
}
report [expr {$unplaced == 0}] placed "$unplaced standard cells unplaced"

set intruders 0
foreach cell $cells {
  lassign $cell x0 y0 x1 y1 name
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1 macro
    if {$legalized} {
      set hit [overlaps $cell $halo]
    } else {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      lassign [dict get $macros $macro] mx0 my0 mx1 my1
      set hit [expr {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1}]
    }
    if {$hit} {
      incr intruders
      if {$intruders <= 5} { puts "  $name lies in the keep-out of $macro" }
    }
  }
}
if {$legalized} {
  report [expr {$intruders == 0}] keep_out "$intruders standard cells within $halo_x x $halo_y um of a macro"
} else {
  puts "INFO keep_out: not legalized yet, $intruders standard cells centred on a macro, judged by the rows alone"
}

# Pin sides
proc side_of {bterm} {
  global die_x1 die_y1
  set box [$bterm getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x0 <= 0.001} { return [list west $y0] }
  if {$x1 >= $die_x1 - 0.001} { return [list east $y0] }
  if {$y0 <= 0.001} { return [list south $x0] }
  if {$y1 >= $die_y1 - 0.001} { return [list north $x0] }
  return [list inside $x0]
}

set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [side_of $bterm] side position
  switch -glob -- $name {
    pix_in_* { set expected west }
    pix_out_* { set expected east }
    l2_* { set expected north }
    default { set expected south }
  }
  dict incr counts $expected
  if {$side ne $expected} {
    lappend wrong "$name on $side, $expected expected"
  } elseif {$expected eq "north" && ($position < [plan_x 40] - $region_tolerance || $position > [plan_x 92] + $region_tolerance)} {
    lappend wrong [format "%s at x %.2f, outside x %.1f-%.1f" $name $position [plan_x 40] [plan_x 92]]
  }
}
report [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] pins off their side ($counts) [lrange $wrong 0 4]"

# Routing layers
set tech [[ord::get_db] getTech]
set low [setting MIN_ROUTING_LAYER ""]
set high [setting MAX_ROUTING_LAYER ""]
set low_layer [$tech findLayer $low]
set high_layer [$tech findLayer $high]
set m1 [[$tech findLayer M1] getRoutingLevel]
set m7 [[$tech findLayer M7] getRoutingLevel]
set ok [expr {$low_layer ne "NULL" && $high_layer ne "NULL"
  && [$low_layer getRoutingLevel] >= $m1 && $high eq "M7"}]
report $ok routing_layers "signals on $low to $high, M1 to M7 allowed with M7 on top"

set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $m7} {
      incr high_signal
      break
    }
  }
}
report [expr {$high_signal == 0}] power_only "$high_signal signal nets with wires above M7"

# Scan chains
# Each chain runs from scan_in[k] through SI and QN pins to scan_out[k]. Clock
# domains are traced from each flop's CLK through buffers and clock gates to
# the clock port; scan_en is traced likewise from every SE pin.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  return [list none ""]
}

proc source_port {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" $inverted] }
    lassign [driver_of $net] kind what
    if {$kind eq "port"} { return [list $what $inverted] }
    if {$kind ne "inst"} { return [list "" $inverted] }
    set master [[$what getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$what findITerm CLK]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set iterm [$what findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set iterm [$what findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return [list "" $inverted]
    }
    if {$iterm eq "NULL"} { return [list "" $inverted] }
  }
  return [list "" $inverted]
}

set scan_flops 0
set enable_faults 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    lassign [source_port [$inst findITerm SE]] port inverted
    if {$port ne "scan_en" || $inverted} {
      incr enable_faults
      if {$enable_faults <= 5} { puts "  [$inst getName] SE from '$port'" }
    }
  }
}
report [expr {$enable_faults == 0}] scan_enable "$enable_faults SE pins of scan flops and clock gates not on scan_en"

# The nets reached from a net through buffers, which repair puts on a chain
proc buffered {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets] && [llength $nets] < 4096} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $nets
}

proc follow {net} {
  set found {}
  foreach branch [buffered $net] {
    foreach iterm [$branch getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach branch [buffered $net] {
    foreach bterm [$branch getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
  }
  return 0
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set last ""
  set fault ""
  set seen {}
  while {$net ne "NULL"} {
    set flops [follow $net]
    if {[llength $flops] == 0} break
    if {[llength $flops] > 1} {
      set fault "fans out to [llength $flops] SI pins"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      set fault "loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    incr length
    lassign [source_port [$flop findITerm CLK]] clock
    dict incr domains $clock
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  set ends [expr {$last ne "" && $net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  set expected [expr {$chain == 7 ? "clk_csr" : "clk"}]
  set ok [expr {$fault eq "" && $length > 0 && $ends && [dict keys $domains] eq [list $expected]}]
  set tail [expr {$last eq "" ? "" : [$last getName]}]
  if {[regexp {(^|\.)meta(\\?\[\d+\\?\])?(\$|$)} $tail]} {
    set ok 0
    set fault "ends on the synchronizer stage $tail"
  }
  report $ok scan_chain [format "chain %d: %d flops, domains {%s}, %s at scan_out%s" \
    $chain $length $domains [expr {$ends ? "ends" : "does not end"}] [expr {$fault eq "" ? "" : ", $fault"}]]
}
report [expr {$chained == $scan_flops && $scan_flops > 0}] scan_cover "$chained of $scan_flops scan flops on the chains"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
