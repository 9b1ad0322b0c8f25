# Scan swap: every DFFHQNxN becomes the SDFHxN of its Vt, under the same name

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit's SDFH has only QN, like the DFFHQN it replaces. SE joins scan_en
# here; SI stays open until the chains are stitched in placement order.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no SDFH${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates
# Synthesis tied the inferred gates' SE low, and the floorplan gave each tie
# its own cell. Those cells are removed once they drive nothing.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne $scan_enable} {
    if {$net ne "NULL"} {
      $pin disconnect
      lappend ties $net
    }
    $pin connect $scan_enable
  }
  incr gates
}

# By name: a list of database handles sorts by memory address, and the
# order of deletion sets the ids that later cells reuse, so the stages after
# would differ from run to run.
set removed 0
set tie_names {}
foreach net $ties { dict set tie_names [$net getName] $net }
foreach name [lsort [dict keys $tie_names]] {
  set net [dict get $tie_names $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}

utl::info FLW 910 "scan swap: $swapped flops to SDFH, $gates clock gates on scan_en, $removed tie cells removed"
