# Slice clock tree, before the tree builder
source $::env(COMMON_TCL_DIR)/macro_clock.tcl
macro_clock_detach
