# Slice macros
#
# Both chip-buffer banks stand in the middle of the slice's width, u_bank0
# against the north edge with its pins facing south and u_bank1 mirrored below
# it with its pins facing north, so that both face one read channel. The
# columns on either side of the banks carry the read streams, samples,
# addresses and status between the channel and the rest of the slice, and hold
# no cells. u_profile stands in the south-east corner with its pins facing
# north toward the squarer.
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

set bank0 [slice_macro u_bank0]
set bank1 [slice_macro u_bank1]
set profile [slice_macro u_profile]

set bank_height [expr {[[$bank0 getMaster] getHeight] / double($dbu)}]
set bank_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank_x [expr {$core_west + [snap [expr {($core_east - $core_west - $bank_width) / 2}] $site]}]
set bank0_y [expr {$core_south + [snap [expr {$core_north - $core_south - $bank_height}] $row]}]
place_macro -macro_name [$bank0 getName] -location [list $bank_x $bank0_y] -orientation R0 -exact

set bank1_y [expr {$core_south + [snap [expr {$bank0_y - $core_south - $::slice_channel - $bank_height}] $row]}]
place_macro -macro_name [$bank1 getName] -location [list $bank_x $bank1_y] -orientation MX -exact

set profile_width [expr {[[$profile getMaster] getWidth] / double($dbu)}]
set profile_x [snap [expr {$core_east - $profile_width}] $site]
place_macro -macro_name [$profile getName] -location [list $profile_x $core_south] -orientation MX -exact

# Over the banks Metal2 and Metal4, the vertical layers, are blocked, so every
# net between the read channel and the south of the slice runs through a
# column beside the banks. Cells placed there bring their own nets into it
# (global routing overflowed by 8,713 with the column open), so both columns
# are kept free of cells. With the banks against the west edge the one column
# was up to 700 um from a net's ends, too far for the global router, which
# left 480 of overflow over u_bank1; with a column on each side it routed
# without overflow. The channel band between the banks stays open across the
# full width.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set bank_east [expr {[[$bank0 getBBox] xMax] + $halo_x * $dbu}]
set keep_outs [list \
  [list [expr {[[$bank1 getBBox] yMin] - $halo_y * $dbu}] [expr {[[$bank1 getBBox] yMax] + $halo_y * $dbu}]] \
  [list [expr {[[$bank0 getBBox] yMin] - $halo_y * $dbu}] [$core yMax]]]
set bank_west [expr {[[$bank0 getBBox] xMin] - $halo_x * $dbu}]
foreach keep_out $keep_outs {
  lassign $keep_out south north
  foreach {west east} [list [$core xMin] $bank_west $bank_east [$core xMax]] {
    set blockage [odb::dbBlockage_create $block [expr {int($west)}] [expr {int($south)}] [expr {int($east)}] [expr {int($north)}]]
    puts [format "Placement blockage (%.2f %.2f) to (%.2f %.2f)" [expr {$west / double($dbu)}] [expr {$south / double($dbu)}] \
      [expr {$east / double($dbu)}] [expr {$north / double($dbu)}]]
  }
}

# The read channel is an island for scan stitching, entered from the south
# end of the column beside u_bank1
set island [list [$core xMin] [[$bank1 getBBox] yMax] [$core xMax] [[$bank0 getBBox] yMin]]
set mouth [list [expr {int(($bank_east + [$core xMax]) / 2)}] [expr {int([[$bank1 getBBox] yMin] - $halo_y * $dbu)}]]
odb::dbStringProperty_create $block scan_island [list $island $mouth]

foreach inst [list $bank0 $bank1 $profile] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %s %s at (%.2f %.2f) to (%.2f %.2f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
