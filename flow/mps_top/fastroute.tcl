# Top global routing resources
#
# Over the three SRAMs only Metal5 and the top metals are free, so those keep
# fewer spare tracks here.
source $::env(COMMON_TCL_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal5-TopMetal2 0.05
