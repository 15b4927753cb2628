# Top clock tree, after the tree builder
macro_clock_attach 8
detailed_placement

# Port budgets move to the registers' mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_skew
foreach pin [get_pins -of_objects [get_cells u_slice*] -filter "name=~clk_*"] {
  puts [format "Slice clock %s: %.3f ns (slow, late)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
