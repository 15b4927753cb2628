# Scan flops
#
# Flops are swapped for their scan twins right after the floorplan, because
# scan_replace crashes once the power grid is built on this kit. The reset
# synchronizers and release registers (u_rst_*) stay plain flops: test_mode
# bypasses them, and no chain may pass through them.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
  if {[string match *u_rst_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

scan_replace

foreach inst $kept {
  $inst setDoNotTouch 0
}

set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "Scan flops: $scan, plain flops: $plain ([llength $kept] u_rst_* instances kept)"
