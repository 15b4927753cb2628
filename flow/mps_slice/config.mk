# Antenna slice, hardened partition
export DESIGN_NAME = mps_slice
export PLATFORM = ihp-sg13g2

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK := $(PROJECT)/flow/mps_slice
COMMON := $(PROJECT)/flow/common
KIT := $(PROJECT)/build/kit/sg13g2_sram
export PROJECT

# Sources
ifndef SOURCES
SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/mps_slice.json)
endif
export VERILOG_FILES := $(abspath $(addprefix $(PROJECT)/,$(SOURCES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/mps_slice.sdc
export BLOCK_SDC = $(SDC_FILE)

# SRAMs, from the run-time copy of the kit
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_fast_1p32V_m55C.lib)
# Also makes slang take every Liberty cell, the clock gate among them, as a black box
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# Floorplan
#
# RTL freeze outline. The core holds the first full pass's routed cells
# (643,027 um2) and the macros, 2 x 685.49 x 219.77 + 416.64 x 191.34 =
# 381,021 um2, at 56% utilization, which needs 1,828,700 um2. The width is the
# one at which four slices in a row with 20 um channels, over a 300 um strip
# for the top's own logic, make the top a 2:1 rectangle (doc/plan.rst,
# Floorplan).
SLICE_CELL_AREA = 643027
SLICE_MACRO_AREA = 381021
SLICE_UTILIZATION = 0.56
SLICE_WIDTH = 1047.36
# core margins on the site and row grid
SLICE_MARGIN_X = 10.08
SLICE_MARGIN_Y = 11.34
SLICE_CORE_WIDTH := $(shell python3 -c 'print(round($(SLICE_WIDTH) - 2 * $(SLICE_MARGIN_X), 2))')
SLICE_HEIGHT := $(shell python3 -c 'import math; print(round(math.ceil(($(SLICE_CELL_AREA) + $(SLICE_MACRO_AREA)) / $(SLICE_UTILIZATION) / $(SLICE_CORE_WIDTH) / 3.78) * 3.78 + 2 * $(SLICE_MARGIN_Y), 2))')
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA := $(SLICE_MARGIN_X) $(SLICE_MARGIN_Y) $(shell python3 -c 'print(round($(SLICE_WIDTH) - $(SLICE_MARGIN_X), 2), round($(SLICE_HEIGHT) - $(SLICE_MARGIN_Y), 2))')

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(COMMON)/tapcell.tcl
export PDN_TCL = $(BLOCK)/pdn.tcl
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PRE_IO_PLACEMENT_TCL = $(BLOCK)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 0:clk_core 1:clk_core 2:clk_core 3:clk_sample
export POST_DETAIL_PLACE_TCL = $(COMMON)/connect_supplies.tcl
export PLACE_DENSITY = 0.65
# Repair leaves a margin on Liberty's slew and capacitance limits: the SRAM
# address pins' limit is tighter at the typical corner than at the slow one
# that the flow repairs, and antenna diodes added after repair load the nets
# again. Without it sign-off found 22 pins over the slew limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# Clock tree
export COMMON_TCL_DIR = $(COMMON)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK)/clock_pre.tcl
export POST_CTS_TCL = $(BLOCK)/clock.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Global routing dropped the tree's double-spacing rules net by net to relieve
# congestion (GRT-0273), so the tree is built without them. CTS_ARGS replaces
# the flow's own arguments, which are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export HOLD_SLACK_MARGIN = 0.05

# Routing
#
# Decap cells next to some cells break the kit's Metal1 spacing rule (M1.b),
# so the rows are filled with plain fill cells only, the widest first. Each
# fill cell's n+ stub abuts the row's substrate-tie rail, so with fill_1 and
# fill_2 alone a row pair was one Activ polygon of some 25,000 vertices across
# the top, and the kit's extra rules LU.c and Act.c took hours on it (the top's
# DRC timed out on a slower machine). fill_8 and fill_4 draw the same rails
# with far fewer stubs: the slice's extra decks went from 5,318 s to 2,284 s.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Detailed routing keeps cuts of different nets 0.23 um apart, 10 nm over the
# kit's rule, because the kit's Magic input rules merge cuts at exactly
# 0.22 um and sign-off's LVS then reads a short (flow/common/cut_spacing.tcl)
export PRE_DETAIL_ROUTE_TCL = $(COMMON)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON)/route_post.tcl

# A diode beside each input pin before global routing
# (flow/mps_slice/antennas.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK)/antennas.tcl

# Sign-off ECO on the routed database (flow/common/eco.tcl). Sign-off holds
# clock pins to 150 ps at the typical corner. The hold margin is below the
# flow's 0.05 ns, since sign-off read hold within 0.01 ns of the ECO's own
# figure and the SDC already carries the 50 ps of hold uncertainty. At 0.05 the
# round's 111 hold buffers put the slice 0.02 points over its utilization
# (run pass3).
export ECO_TCL = $(COMMON)/eco.tcl
export ECO_CLOCK_SLEW = 0.15
export ECO_CLOCK_BUFFER = sg13g2_buf_8
export ECO_LIMIT_FRACTION = 0.7
export ECO_DATA_BUFFER = sg13g2_buf_8
export ECO_REPEATER_UM = 1000
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 0.03
# check_antennas leaves out an SRAM's own Metal2 behind its input pin, which
# the kit's deck counts: up to 82.4 of the cumulative ratio (the LEFs'
# ANTENNAMAXAREACAR, 2P 512x32 A_ADDR[7]). Run rel6's slice read 177.9 in
# check_antennas and 248.5 in the strict check at the gate behind
# u_dump/u_profile/u_mem/A_ADDR[5], whose driver's diffusion joins only over
# Metal5. Nets into SRAM inputs are held to half the rule (100 + 82.4 + 0.9
# for the SRAM's Metal1 stays under the rule's 200); the rest, which the
# checker sees whole, to the rule. Half the rule on every net (run rel7) put
# 344 diodes into the slice and its utilization to 56.58%.
export ECO_SRAM_ANTENNA_MARGIN = 50
export ECO_ANTENNA_MARGIN = 0

# The ECO, the corner parasitics of the views (flow/common/corner_spef.tcl)
# and sign-off read the kit's nominal wire capacitance times 1.12 at the slow
# corner and times 0.88 at the fast corner
export ECO_SLOW_CAP_FACTOR = 1.12
export ECO_FAST_CAP_FACTOR = 0.88
