# Before the tree: macro clock pins leave the clock nets

# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the flops, which costs hold buffers at every macro input. Their
# clock pins are taken off here and joined to the flops' tree afterwards.

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins set aside for the tree"

# Clock gates: stronger low-Vt cell
# Synthesis leaves every gate as ICGx1 in regular Vt, whose delay grows far
# more from FF to SS than that of the low-Vt buffers the tree builder uses to
# balance free branches against gated ones. Branches that it balanced lay up
# to 120 ps apart at FF, which cost hold buffers on every hop between them.
# ICGx2 in low Vt tracks the buffers more closely.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
utl::info FLW 932 "$gate_count clock gates set to [$gate_master getName]"

# Scan enable
source $::env(TMU_FLOW)/scan_enable.tcl
global_connect
