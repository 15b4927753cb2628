# Top macros
#
# The four slices stand in a row along the north side, slice 0 in the west,
# with plain channels between them; their pins on the south edge face the
# top's logic strip. The top's own SRAMs lie along the south core edge,
# mirrored so that their pins face north into the strip: u_cprofile at the
# west end with u_context beside it under the command decoder, u_fingers in
# the east by the DLL and the report queue.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row 3.78
set site 0.48

# slices
set x $core_west
for {set index 0} {$index < 4} {incr index} {
  set slice [top_macro u_slice$index]
  set width [expr {[[$slice getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$slice getMaster] getHeight] / double($dbu)}]
  set y [expr {$core_south + [snap [expr {$core_north - $core_south - $height}] $row]}]
  place_macro -macro_name [$slice getName] -location [list [snap $x $site] $y] -orientation R0 -exact
  set x [expr {$x + $width + $::env(SLICE_CHANNEL)}]
}

# SRAMs, west to east
#
# u_cprofile is the tall one (191 um of the strip's 302). Anywhere in the strip
# everything that crosses from west to east must pass over it on Metal5 or
# through the 111 um above it: in the middle global routing overflowed by
# about 2,000, and beside u_context (x 815 to 1,231 um) still by 23 at its
# north-east corner. At the strip's west end nothing lies west of it but the
# west pins, which enter above it, so it stands there, with u_context (64 um
# high) beside it under the command decoder.
set cprofile [top_macro u_cprofile]
place_macro -macro_name [$cprofile getName] -location [list $core_west $core_south] -orientation MX -exact
set cprofile_east [expr {[[$cprofile getBBox] xMax] / double($dbu)}]

set context [top_macro u_context]
place_macro -macro_name [$context getName] -location [list [snap [expr {$cprofile_east + 10}] $site] $core_south] -orientation MX -exact

set fingers [top_macro u_fingers]
set width [expr {[[$fingers getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$fingers getName] -location [list [snap [expr {$core_east - $width}] $site] $core_south] -orientation MX -exact

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
