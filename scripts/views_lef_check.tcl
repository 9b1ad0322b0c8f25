# Read-back check of the hand-off abstract (make views)

read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster tmu]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) holds no macro tmu"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set failures {}

# Ports of the netlist
set file [open $::env(VIEWS_NETLIST)]
set netlist [read $file]
close $file
set ports 0
foreach {line range high low} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\])?} $netlist] {
  if {$range eq ""} {
    incr ports
  } else {
    incr ports [expr {abs($high - $low) + 1}]
  }
}

# Pins
# Signal pins lie on M1 to M7 at the die edge, supply pins on M9.
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    lappend supply_pins $name
  } else {
    incr signal_pins
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne "M9"} {
        lappend failures "$name has a shape on $layer"
      }
      if {!$supply && $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        lappend failures "$name has a shape on $layer"
      }
      set edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
      if {!$supply && !$edge} {
        lappend failures "$name lies inside the outline"
      }
    }
  }
  if {$shapes == 0} {
    lappend failures "$name has no shape"
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  lappend failures "supply pins are {$supply_pins}, not VDD and VSS"
}
if {$signal_pins != $ports} {
  lappend failures "$signal_pins signal pins against $ports ports in the netlist"
}

# Blockages
# M1 to M8 are blocked over the whole outline and M9 is left to the supply pins.
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked $layer
  }
  if {$layer eq "M9"} {
    lappend failures "M9 is blocked"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $blocked} {
    lappend failures "$layer is not blocked over the outline"
  }
}

puts [format "tmu %.3f x %.3f um, %d signal pins, supply pins %s, blocked %s" \
  [expr {double($width) / $micron}] [expr {double($height) / $micron}] $signal_pins $supply_pins [lsort -unique $blocked]]
if {[llength $failures]} {
  puts "FAIL: [join [lrange $failures 0 9] {; }]"
  exit 1
}
puts "PASS"
