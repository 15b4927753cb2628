# Top global routing resources
#
# Over the three SRAMs only Metal5 and the top metals are free, so those keep
# fewer spare tracks here.
source $::env(COMMON_TCL_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal5-TopMetal2 0.05

# No signal wires on TopMetal2: next to its 6 um straps they broke the kit's
# wide-metal spacing (TM2.bR, 5 um beside a line over 5 um wide for a run over
# 50 um) 19 times in run pass3, and the router does not know that rule.
set_global_routing_layer_adjustment TopMetal2 1.0
