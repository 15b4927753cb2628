# Slice clock tree
#
# The stock tree builder runs in the cts stage (CTS_CLUSTER_SIZE and
# CTS_BUF_DISTANCE keep it within the kit's fanout limit of 8). Once it is
# built the port budgets move to the registers' mean clock arrival, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
