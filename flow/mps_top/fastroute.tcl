# Top global routing resources
#
# Over the three SRAMs only Metal5 and the top metals are free, so those keep
# fewer spare tracks here.
source $::env(COMMON_TCL_DIR)/fastroute.tcl
set_global_routing_layer_adjustment Metal5-TopMetal1 0.05

# No signal wires on TopMetal2: next to its 6 um straps they break the kit's
# wide-metal spacing (TM2.bR, 5 um beside a line over 5 um wide for a run over
# 50 um), which the router does not know: 19 times in run pass3. An adjustment
# of 1.0 on TopMetal2 did not keep them off, since the ECO routes with
# -allow_congestion (one ECO net of 392 um there in run rel3, one TM2.bR item at
# sign-off), so TopMetal2 is above the routing layers (MAX_ROUTING_LAYER).
