# Macro placement from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]
# Regions follow the plan's 170 um wide core and scale with the core's width.
set scale [expr {($core_x1 - $core_x0) / 170.0}]
set site_width 0.054
set row_height 0.27

proc find_macros_of {unit master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name
        && [string first $unit [$inst getName]] >= 0} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count $master_name in $unit, found [llength $found]: $found"
  }
  return [lsort -dictionary $found]
}

# Core-relative corner, snapped to the site and row grid. Every macro has its
# signal pins on its left edge (M4), so R0 turns them west and MY east.
set ::macro_grid [list $core_x0 $core_y0 $site_width $row_height]
proc place {name x y orientation} {
  lassign $::macro_grid x0 y0 site_width row_height
  set x [expr {$x0 + floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {$y0 + floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "placed %-40s %-20s at %8.3f %8.3f %s" $name [[[[ord::get_db_block] findInst $name] getMaster] getName] $x $y $orientation]
}

set height [expr {$core_y1 - $core_y0}]
set width [expr {$core_x1 - $core_x0}]

# First-cache banks
# A 2x2 cluster at x 40-80, below the L2 strip on the north edge. The two
# columns face one channel, where the tag path and the bump filter meet them.
set banks [find_macros_of u_fetch1 fakeram7_64x28 4]
set bank_width 14.63
set bank_height 6.0
set channel 10.8
set left [expr {40.0 * $scale}]
set right [expr {$left + $bank_width + $channel}]
set upper [expr {$height - 16.0 - $bank_height}]
set lower [expr {$upper - $bank_height - 2 * $row_height}]
place [lindex $banks 0] $left $upper MY
place [lindex $banks 1] $right $upper R0
place [lindex $banks 2] $left $lower MY
place [lindex $banks 3] $right $lower R0

# Coordinate buffer
# South half, under the right column and facing the same channel, so the
# replayed coordinates join the bump filter between the two.
set buffer [find_macros_of u_fetch1 fakeregfile_128x64 1]
set buffer_height 33.6
place [lindex $buffer 0] $right [expr {($height / 2 - $buffer_height) / 2}] R0

# Second-cache banks
# Flush with the north edge, ending at x 146, in two mirrored pairs back to
# back. Each pair faces its own 10 um channel, which opens south to the
# environment filter.
set banks [find_macros_of u_fetch2 fakeram7_256x32 4]
set bank_width 8.36
set bank_height 42.0
set channel 10.044
set pair_width [expr {2 * $bank_width + $channel}]
set top [expr {$height - $bank_height}]
set pair_end [expr {146.0 * $scale}]
set pair_start [expr {$pair_end - 2 * $pair_width - 2 * $row_height}]
place [lindex $banks 0] $pair_start $top MY
place [lindex $banks 1] [expr {$pair_start + $bank_width + $channel}] $top R0
place [lindex $banks 2] [expr {$pair_end - $pair_width}] $top MY
place [lindex $banks 3] [expr {$pair_end - $bank_width}] $top R0

# Reorder buffer
# Flush with the east edge and pins west, toward luminance apply. The output
# register sits beside it, between the buffer and the pix_out pins.
set rob [find_macros_of u_rob fakeregfile_64x64 1]
place [lindex $rob 0] [expr {$width - 8.36}] [expr {0.35 * $height - 14.0}] R0
