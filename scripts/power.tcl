# Standard-cell power of tmu at one corner, in the idle and full-load windows of the workload run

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
# One corner a session: with two corners loaded, a cell's power can come
# from either corner's library. The file names follow the platform's corner
# lists, so SS reads what the flow times at its slow corner.
set corner [need POWER_CORNER]
set platform [need PLATFORM_DIR]/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    set file $platform/asap7sc7p5t_$name
    if {![file exists $file]} {
      power_fail "no $corner library $file"
    }
    if {[catch {read_liberty $file} result]} {
      power_fail "$corner library $file not read: $result"
    }
  }
}

# Supply
# Power takes each cell's supply from its own library, so the corner's
# libraries must agree on one.
set conditions {}
foreach library [get_libs asap7sc7p5t_*] {
  set nominal [$library default_operating_conditions]
  if {$nominal eq "NULL"} {
    power_fail "[get_name $library] has no operating conditions"
  }
  lappend conditions [format "%.2f V, %.0f C" [sta::OperatingConditions_voltage $nominal] \
                        [sta::OperatingConditions_temperature $nominal]]
}
set distinct [lsort -unique $conditions]
if {[llength $distinct] != 1} {
  power_fail "$corner libraries at [join $distinct { and }]"
}
set supply [sta::OperatingConditions_voltage $nominal]
puts "POWER $corner libraries: [llength $conditions] standard-cell libraries at [lindex $distinct 0]"

# The macros' views are typical only.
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
  global corner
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
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\n\\s*$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> \
            internal($group) switching($group) leakage($group) total($group)]} {
      power_fail "$name: no $group row in the power report"
    }
  }

  # Standard cells alone
  set cells [expr {$total(Total) - $total(Macro)}]
  set cell_switching [expr {$switching(Total) - $switching(Macro)}]
  set cell_leakage [expr {$leakage(Total) - $leakage(Macro)}]
  set window [need POWER_[string toupper $name]_WINDOW]
  puts [format "POWER %s %s window %s ns: %d of %d pins annotated (%.1f%%),\
                standard cells %.4f mW (switching %.4f mW, leakage %.4f mW), macros %.4f mW" \
          $corner $name $window $annotated [expr {$annotated + $missing}] $share [expr {1e3 * $cells}] \
          [expr {1e3 * $cell_switching}] [expr {1e3 * $cell_leakage}] [expr {1e3 * $total(Macro)}]]
  return [dict create cells $cells macros $total(Macro) clock $total(Clock) switching $cell_switching \
            leakage $cell_leakage share $share]
}

set load [window load]
set idle [window idle]

if {[dict get $load cells] <= 0} {
  power_fail "full-load standard-cell power is [dict get $load cells] W"
}
set ratio [expr {100.0 * [dict get $idle cells] / [dict get $load cells]}]

# Figures of this corner
set suffix [string tolower $corner]
puts [format "FIGURE supply_%s_v %.3f" $suffix $supply]
foreach name {idle load} {
  set figures [set $name]
  foreach {figure key} {power cells macro_power macros clock_power clock switching switching leakage leakage} {
    puts [format "FIGURE %s_%s_%s_mw %.4f" $name $figure $suffix [expr {1e3 * [dict get $figures $key]}]]
  }
}
puts [format "FIGURE idle_ratio_%s_pct %.2f" $suffix $ratio]
puts [format "POWER %s standard cells: idle %.4f mW, full load %.4f mW, leakage %.4f mW idle and %.4f mW\
              at full load, idle ratio %.2f%%" $corner [expr {1e3 * [dict get $idle cells]}] \
        [expr {1e3 * [dict get $load cells]}] [expr {1e3 * [dict get $idle leakage]}] \
        [expr {1e3 * [dict get $load leakage]}] $ratio]

set minimum_share [need POWER_MIN_ANNOTATED_PCT]
set failed 0
foreach name {load idle} {
  set share [dict get [set $name] share]
  if {$share < $minimum_share} {
    puts [format "POWER FAIL %s window annotates %.1f%% of pins, below %s%%" $name $share $minimum_share]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
