# Top clock tree, before the tree builder
#
# The SRAM clock pins come off their nets, as in the slice. The slices stay on
# the tree as macro sinks: each slice view gives its clock latency as clock-tree
# path arcs, and the tree builder clocks the slice pins early by that latency.
source $::env(COMMON_TCL_DIR)/macro_clock.tcl
macro_clock_detach
