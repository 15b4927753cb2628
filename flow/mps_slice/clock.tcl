# Slice clock tree, after the tree builder
#
# The stock tree builder makes the register trees of clk_core and clk_sample
# (CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE keep them within the kit's fanout
# limit of 8). The SRAM clock pins then join the leaves of their own data
# registers.
macro_clock_attach 8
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
