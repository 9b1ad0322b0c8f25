# clk latency of tmu at one corner: every register and macro clock pin, by
# unit, by root clock gate and at the macro clock pins, held to the targets of
# the specification's Clock tree plan.
#
# One corner per session (LATENCY_CORNER slow or fast). Latency is the
# propagated arrival of the rising clk edge at the pin, from the clk port,
# without the SDC's on-chip-variation derates, on the routed parasitics of
# the flow's SPEF (LATENCY_SPEF). Any missing input, an empty
# group or a figure past its bar fails the script; a target missed is reported.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LATENCY FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc latency_fail {text} {
  puts "LATENCY FAIL $text"
  exit 1
}

set corner [need LATENCY_CORNER]
if {$corner ni {slow fast}} {
  latency_fail "corner $corner is not slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]

# Libraries of the corner; the macros have one (typical) view
set platform [need FLOW_HOME]/platforms/asap7/lib/NLDM
set kit [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    # The flow's release of the kit's libraries
    set file $platform/asap7sc7p5t_${kind}_${vt}_${kit}_nldm_[expr {$kind eq "INVBUF" ? 220122 : 211120}].lib.gz
    if {![file exists $file]} {
      latency_fail "no library $file"
    }
    read_liberty $file
  }
  set file $platform/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
  if {![file exists $file]} {
    latency_fail "no library $file"
  }
  read_liberty $file
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}

set database [need LATENCY_DB]
if {![file exists $database]} {
  latency_fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# Constraints first, parasitics after them: parasitics estimated or read
# before the SDC leave the arrivals stale.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source [need LATENCY_SDC]
# The flow's SPEF is required: an extraction in this session, without the
# flow's layer and via resistances, gave arrivals about 100 ps early (run
# record r18).
set spef [need LATENCY_SPEF]
if {![file exists $spef]} {
  latency_fail "no SPEF $spef"
}
read_spef $spef
set parasitics "SPEF $spef"
puts "LATENCY parasitics $parasitics"
# Nominal delays: the derates belong to the timing checks, not to the tree
unset_timing_derate

# Clock path of a pin: the gates that it passes, outermost last, and the
# number of cells between the clk port and the pin
proc clock_path {iterm} {
  set gates {}
  set stages 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    incr stages
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
    set input ""
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} {
        set input $other
      }
    }
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return [list $gates $stages]
}

# Every clock pin of a register or macro on clk
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getName] ni {CLK clk wclk rclk}} {
      continue
    }
    set name [$inst getName]
    set pin [get_pins -quiet [string map {\\ {}} $name]/[$mterm getName]]
    if {$pin eq ""} {
      latency_fail "pin $name/[$mterm getName] not found in the timing graph"
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_property $clock name]
    }
    if {"clk" ni $clocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      latency_fail "no arrival at $name"
    }
    lassign [clock_path $iterm] gates stages
    set root [expr {[llength $gates] ? [lindex $gates end] : "ungated"}]
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    lappend rows [list $name $kind $unit $root $arrival $stages]
  }
}

proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

proc report_group {label values} {
  lassign [summary $values] count low mean high
  puts [format "LATENCY %-48s %6d %7.1f %7.1f %7.1f %6.1f" $label $count $low $mean $high \
    [expr {$high - $low}]]
  return [list $low $mean $high]
}

set registers {}
set macros {}
set units [dict create]
set roots [dict create]
set depth {}
foreach row $rows {
  lassign $row name kind unit root arrival stages
  if {$kind eq "macro"} {
    lappend macros $arrival
  } else {
    lappend registers $arrival
    dict lappend units $unit $arrival
    dict lappend roots $root $arrival
  }
  lappend depth $stages
}
if {[llength $registers] < 10000} {
  latency_fail "[llength $registers] register clock pins on clk, fewer than the design's 10,000"
}
if {[llength $macros] != 12} {
  latency_fail "[llength $macros] macro clock pins on clk, not the design's 12 (10 macros, two clock pins on each register file)"
}

puts "LATENCY $tag clk latency in ps: group, pins, min, mean, max, spread"
lassign [report_group "registers" $registers] reg_low reg_mean reg_high
lassign [report_group "macros" $macros] mac_low mac_mean mac_high
lassign [report_group "all clock pins" [concat $registers $macros]] all_low all_mean all_high
puts "LATENCY by unit"
foreach unit [lsort [dict keys $units]] {
  report_group "  $unit" [dict get $units $unit]
}
puts "LATENCY by root gate (outermost gate on the path)"
foreach root [lsort [dict keys $roots]] {
  report_group "  $root" [dict get $roots $root]
}
puts "LATENCY macro clock pins"
foreach row $rows {
  lassign $row name kind unit root arrival stages
  if {$kind eq "macro"} {
    puts [format "LATENCY   %-46s %7.1f %3d" $name $arrival $stages]
  }
}
lassign [summary $depth] count low mean high
puts [format "LATENCY cells from the clk port to a clock pin: %d to %d, mean %.1f" $low $high $mean]

puts [format "FIGURE clock_latency_%s_min_ps %.1f" $tag $all_low]
puts [format "FIGURE clock_latency_%s_mean_ps %.1f" $tag $all_mean]
puts [format "FIGURE clock_latency_%s_max_ps %.1f" $tag $all_high]
puts [format "FIGURE clock_register_spread_%s_ps %.1f" $tag [expr {$reg_high - $reg_low}]]
puts [format "FIGURE clock_macro_offset_%s_ps %.1f %.1f" $tag [expr {$mac_low - $reg_mean}] \
  [expr {$mac_high - $reg_mean}]]

# Targets of the plan, and bars
# A target missed is reported; a bar missed (a figure worse than release
# 1.0.1's) fails the script.
set failed 0
proc judge {label value target bar} {
  upvar failed failed
  set verdict [expr {$value <= $target ? "MET" : "MISS"}]
  puts [format "LATENCY %s %s %.1f ps, target %.1f ps, bar %.1f ps" $verdict $label $value $target $bar]
  if {$value > $bar} {
    puts [format "LATENCY BAR %s %.1f ps is over %.1f ps" $label $value $bar]
    set failed 1
  }
}
set key [string toupper $corner]
judge "$tag latency, largest" $all_high [need LATENCY_MAX_${key}_PS] [need LATENCY_BAR_MAX_${key}_PS]
judge "$tag register spread" [expr {$reg_high - $reg_low}] [need LATENCY_SPREAD_${key}_PS] \
  [need LATENCY_BAR_SPREAD_${key}_PS]
judge "$tag macro offset from the register mean" \
  [expr {max(abs($mac_low - $reg_mean), abs($mac_high - $reg_mean))}] [need LATENCY_MACRO_${key}_PS] \
  [need LATENCY_BAR_MACRO_${key}_PS]
if {$failed} {
  puts "LATENCY FAIL $tag"
  exit 1
}
puts "LATENCY PASS $tag"
