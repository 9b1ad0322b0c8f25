# Hold buffers of a routed tmu database, by the endpoint class and the clock
# branches of the worst FF hold path through each, in the functional mode.
#
# A hold buffer is a cell that the flow's hold repair inserted (named hold*).
# For each, the worst minimum-delay path through its input is found at FF and
# classed by its endpoint (scan-in pin, functional data pin, macro input,
# output port) and its startpoint (input port, register, macro); register to
# register paths are also counted by the pair of root clock gates that they
# bridge. Fails on a missing input, a buffer without a path, or more hold
# buffers than HOLD_BUFFERS_BAR; a miss of HOLD_BUFFERS_TARGET is reported.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc hold_fail {text} {
  puts "HOLD FAIL $text"
  exit 1
}

set platform [need FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    set file $platform/asap7sc7p5t_${kind}_${vt}_FF_nldm_[expr {$kind eq "INVBUF" ? 220122 : 211120}].lib.gz
    if {![file exists $file]} {
      hold_fail "no library $file"
    }
    read_liberty $file
  }
  set file $platform/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  if {![file exists $file]} {
    hold_fail "no library $file"
  }
  read_liberty $file
}
foreach macro {fakeram7_64x28 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}

set database [need HOLD_DB]
if {![file exists $database]} {
  hold_fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source [need HOLD_SDC]
set spef [need HOLD_SPEF]
if {![file exists $spef]} {
  hold_fail "no SPEF $spef"
}
read_spef $spef

# Outermost clock gate above an instance's clock pin, or "ungated"
proc root_gate {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return "?"
  }
  set iterm ""
  foreach other [$inst getITerms] {
    if {[[$other getMTerm] getName] in {CLK clk wclk rclk}} {
      set iterm $other
    }
  }
  if {$iterm eq ""} {
    return "?"
  }
  set gate ungated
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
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
  return $gate
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
set total [llength $buffers]
puts "HOLD $total hold buffers in $database"
set masters [dict create]
foreach inst $buffers {
  dict incr masters [[$inst getMaster] getName]
}
puts "HOLD cells: $masters"
puts "FIGURE hold_buffers $total"

# Classes, with HOLD_CLASSES=1 (about 0.75 s a buffer)
if {[info exists ::env(HOLD_CLASSES)] && $::env(HOLD_CLASSES) eq "1"} {
  set classes [dict create]
  set starts [dict create]
  set bridges [dict create]
  set gate_cache [dict create]
  foreach inst $buffers {
    set name [$inst getName]
    set pin [get_pins -quiet $name/A]
    if {$pin eq ""} {
      hold_fail "$name has no input pin in the timing graph"
    }
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
      hold_fail "no hold path through $name"
    }
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port]} {
      set class "output port"
    } else {
      set cell [get_cells -of_objects $end]
      set end_pin [get_property $end lib_pin_name]
      if {[string match fake* [get_property $cell ref_name]]} {
        set class "macro input"
      } elseif {$end_pin eq "SI"} {
        set class "scan-in pin"
      } else {
        set class "data pin ($end_pin)"
      }
    }
    dict incr classes $class
    if {[get_property $start is_port]} {
      set from "input port"
    } else {
      set start_cell [get_cells -of_objects $start]
      set from [expr {[string match fake* [get_property $start_cell ref_name]] ? "macro" : "register"}]
    }
    dict incr starts $from
    if {$from eq "register" && ![get_property $end is_port]} {
      set launch [get_full_name [get_cells -of_objects $start]]
      set capture [get_full_name [get_cells -of_objects $end]]
      foreach reg [list $launch $capture] {
        if {![dict exists $gate_cache $reg]} {
          dict set gate_cache $reg [root_gate [string map {\[ \\\[ \] \\\]} $reg]]
        }
      }
      set a [dict get $gate_cache $launch]
      set b [dict get $gate_cache $capture]
      dict incr bridges [expr {$a eq $b ? "same root branch" : "$a -> $b"}]
    }
  }
  puts "HOLD by endpoint of the worst FF hold path through each buffer"
  foreach class [lsort [dict keys $classes]] {
    puts [format "HOLD   %-28s %6d" $class [dict get $classes $class]]
  }
  puts "HOLD by startpoint"
  foreach from [lsort [dict keys $starts]] {
    puts [format "HOLD   %-28s %6d" $from [dict get $starts $from]]
  }
  puts "HOLD register to register, by root clock branch (largest 15)"
  set pairs {}
  dict for {pair count} $bridges {
    lappend pairs [list $pair $count]
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $pairs] 0 14] {
    puts [format "HOLD   %-60s %6d" {*}$entry]
  }
}
set target [need HOLD_BUFFERS_TARGET]
set bar [need HOLD_BUFFERS_BAR]
puts "HOLD [expr {$total <= $target ? "MET" : "MISS"}] $total hold buffers, target $target, bar $bar"
if {$total > $bar} {
  puts "HOLD FAIL $total hold buffers, more than $bar"
  exit 1
}
puts "HOLD PASS $total hold buffers, at most $bar"
