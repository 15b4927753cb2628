# Parasitics of the routed database for the sign-off ECO (flow/common/eco.tcl)
#
# A session of its own: OpenRCX re-encodes the wires that it reads, and the
# detailed router then misreads some of them (DRT-1010 on wires that end at a
# pin with an extended point), so the ECO's own session only reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file dirname [info script]]/eco_spef.tcl
eco_write_spefs 6_1_eco_before
