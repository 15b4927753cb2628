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

# scan_replace makes new instances, so exceptions that named their pins lose
# their -to list and widen to a whole clock. Drop every clock-started exception
# and read the constraints again on the scan netlist.
foreach clock [all_clocks] {
  unset_path_exceptions -setup -from $clock
  unset_path_exceptions -hold -from $clock
}
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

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
