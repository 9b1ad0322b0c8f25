# Standard-cell power of tmu in the idle and full-load windows of the workload run

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc power_fail {text} {
  puts "POWER FAIL $text"
  exit 1
}

# Libraries
# The activity comes from the typical workload, so the cells are read at the
# typical corner (TT, 0.7 V, 25 C). The macros' views are typical only.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    set files [glob -nocomplain $platform/asap7sc7p5t_${kind}_${vt}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      power_fail "no single $kind $vt TT library in $platform"
    }
    read_liberty [lindex $files 0]
  }
  read_liberty $platform/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}

set database [need POWER_DB]
if {![file exists $database]} {
  power_fail "no database $database"
}
read_db $database

# Constraints, functional mode, with the tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source [need POWER_SDC]

# Parasitics
# The flow's SPEF is required. An extraction in this session, without the
# flow's layer and via resistances, gave clock arrivals about 100 ps early,
# and the clock network carries a large share of the power.
set spef [need POWER_SPEF]
if {![file exists $spef]} {
  power_fail "no SPEF $spef"
}
if {[catch {read_spef $spef} result] || ![string is true -strict $result]} {
  power_fail "SPEF $spef not read: $result"
}
puts "POWER parasitics SPEF $spef"

# Annotation
# Drivers without a load (spare input bits, dummy clock loads, unused macro
# outputs and tie outputs) have no parasitics in the SPEF and are left out.
# Any other driver without parasitics means the SPEF is not this database's.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $annotation -> unannotated listing partial]} {
  power_fail "no parasitic annotation counts in\n$annotation"
}
set block [ord::get_db_block]
set bare {}
set spare 0
foreach line [split [string trim $listing \n] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string first / $name] < 0} {
    set term [$block findBTerm $name]
  } else {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    power_fail "unannotated driver $name not found in $database"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend bare $name
  } else {
    incr spare
  }
}
if {[llength $bare] + $spare != $unannotated} {
  power_fail "$unannotated unannotated drivers reported, [expr {[llength $bare] + $spare}] listed"
}
if {[llength $bare] > 0 || $partial > 0} {
  puts "POWER FAIL SPEF $spef does not match $database:\
        [llength $bare] loaded drivers without parasitics, $partial with loads missing"
  foreach name [lrange $bare 0 9] {
    puts "POWER   $name"
  }
  exit 1
}
puts "POWER parasitics on every net with a load, $spare drivers without a load left out"

# One window
# Reading a dump replaces the activity of every pin that it names, and both
# dumps name the same pins.
proc window {name} {
  set file [need POWER_[string toupper $name]_VCD]
  if {![file exists $file]} {
    power_fail "no activity file $file"
  }
  read_vcd -scope [need POWER_SCOPE] $file

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    power_fail "$name: no annotation counts in\n$annotation"
  }
  if {![regexp {(?:^|\n)vcd\s+(\d+)} $annotation -> annotated]} {
    set annotated 0
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]

  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts $report
  set figures {}
  set leakages {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\n\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      power_fail "$name: no $group row in the power report"
    }
    dict set figures $group $total
    dict set leakages $group $leakage
  }
  set cells [expr {[dict get $figures Total] - [dict get $figures Macro]}]
  set window [need POWER_[string toupper $name]_WINDOW]
  puts [format "POWER %s window %s ns: %d of %d pins annotated (%.1f%%), standard cells %.4f mW, macros %.4f mW" \
          $name $window $annotated [expr {$annotated + $missing}] $share [expr {1e3 * $cells}] \
          [expr {1e3 * [dict get $figures Macro]}]]
  set cell_leakage [expr {[dict get $leakages Total] - [dict get $leakages Macro]}]
  return [list $cells [dict get $figures Macro] $share [dict get $figures Clock] $cell_leakage]
}

lassign [window load] load_cells load_macros load_share load_clock load_leakage
lassign [window idle] idle_cells idle_macros idle_share idle_clock idle_leakage

if {$load_cells <= 0} {
  power_fail "full-load standard-cell power is $load_cells W"
}
set ratio [expr {100.0 * $idle_cells / $load_cells}]
puts [format "FIGURE idle_power_mw %.4f" [expr {1e3 * $idle_cells}]]
puts [format "FIGURE load_power_mw %.4f" [expr {1e3 * $load_cells}]]
puts [format "FIGURE idle_macro_power_mw %.4f" [expr {1e3 * $idle_macros}]]
puts [format "FIGURE load_macro_power_mw %.4f" [expr {1e3 * $load_macros}]]
puts [format "FIGURE idle_clock_power_mw %.4f" [expr {1e3 * $idle_clock}]]
puts [format "FIGURE load_clock_power_mw %.4f" [expr {1e3 * $load_clock}]]
puts [format "FIGURE load_leakage_mw %.4f" [expr {1e3 * $load_leakage}]]
puts [format "FIGURE idle_leakage_mw %.4f" [expr {1e3 * $idle_leakage}]]
puts [format "FIGURE idle_ratio_pct %.2f" $ratio]

set minimum_share [need POWER_MIN_ANNOTATED_PCT]
set limit [need POWER_MAX_RATIO_PCT]
set failed 0
foreach {name share} [list load $load_share idle $idle_share] {
  if {$share < $minimum_share} {
    puts [format "POWER FAIL %s window annotates %.1f%% of pins, below %s%%" $name $share $minimum_share]
    set failed 1
  }
}
if {$ratio > $limit} {
  puts [format "POWER FAIL idle ratio %.2f%% above %s%%" $ratio $limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "POWER PASS idle ratio %.2f%% within %s%%" $ratio $limit]
