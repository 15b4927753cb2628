# Slice clock tree, after the tree builder
#
# The stock tree builder makes the register trees of clk_core and clk_sample
# (CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE keep them within the kit's fanout
# limit of 8). The SRAM clock pins then join the leaves of their own data
# registers.
macro_clock_attach 8

# A buffer at each clock pin
#
# The tree's first buffers stood up to 1 mm inside the slice (run b1: 1.0 mm of
# wire behind clk_core, 0.9 mm behind clk_sample), and that wire was the pin's
# load at the top, where the top's buffers on the slice pins missed their slew
# aim. A buf_16 beside the pin leaves the top 0.017 pF and a few microns.
estimate_parasitics -placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach port {clk_core clk_sample} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core yMin] / double($dbu) + 2.0}]
  set loads [get_pins -of_objects [get_nets $port] -filter "direction==input"]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $port] -load_pins $loads \
    -location [list $x $y] -buffer_name ${port}_pin_buffer -net_name ${port}_buffered
  puts [format "Clock pin buffer: %s_pin_buffer at (%.1f %.1f) for %d loads" $port $x $y [llength $loads]]
}
detailed_placement

# Port budgets move to the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
