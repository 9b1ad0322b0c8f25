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
