# Searcher top level, on the slice's abstract
export DESIGN_NAME = mps_top
export PLATFORM = ihp-sg13g2

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK := $(PROJECT)/flow/mps_top
COMMON := $(PROJECT)/flow/common
KIT := $(PROJECT)/build/kit/sg13g2_sram
SLICE := $(PROJECT)/build/flow/results/ihp-sg13g2/mps_slice/base
export PROJECT

# Sources: the top's own units; the slice comes as its abstract
ifndef SOURCES
$(error SOURCES is set by the project Makefile)
endif
export VERILOG_FILES := $(abspath $(addprefix $(PROJECT)/,$(SOURCES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/mps_top.sdc
export BLOCK_SDC = $(SDC_FILE)

# SRAMs and the slice
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef) $(SLICE)/mps_slice.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT)/gds/$(sram).gds) $(SLICE)/6_final.gds
# The flow reads the slice's flow-mode views, which keep the arcs of both
# sign-off modes because the flow leaves the test controls free. The top's own
# views of a sign-off mode read the slice's views of that mode (SLICE_VIEW_MODE).
SLICE_LIB = $(SLICE)/mps_slice$(if $(SLICE_VIEW_MODE),_$(SLICE_VIEW_MODE))
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_slow_1p08V_125C.lib) $(SLICE_LIB)_slow.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_typ_1p20V_25C.lib) $(SLICE_LIB)_typ.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT)/lib/$(sram)_fast_1p32V_m55C.lib) $(SLICE_LIB)_fast.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# Synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The stock ABC script, unlike the slice's ABC_AREA script, keeps the top's
# own logic under sign-off's size bar of 1.5 times 12,000 cells (buffers and
# ties aside), which the area script missed by about a tenth. Its worst core
# logic path before placement was 0.24 ns slower, well inside the margin.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8680
export SYNTH_CANONICALIZE_TCL = $(BLOCK)/synth_canonicalize.tcl

# Floorplan
#
# Four slices of 1,047.36 um and three channels of 20 um take 4,249 um, so with
# 20 um margins the top is 4,290 um wide and, as a 2:1 rectangle, 2,145 um
# high. Under the slices (1,803 um) that leaves a strip of about 304 um for the
# top's own logic and its three macros.
SLICE_WIDTH = 1047.36
SLICE_CHANNEL = 20
TOP_MARGIN_X = 20.16
TOP_MARGIN_Y = 18.9
TOP_WIDTH := $(shell python3 -c 'print(round(4 * $(SLICE_WIDTH) + 3 * $(SLICE_CHANNEL) + 2 * $(TOP_MARGIN_X), 2))')
TOP_HEIGHT := $(shell python3 -c 'print(round($(TOP_WIDTH) / 2, 2))')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_MARGIN_X) $(TOP_MARGIN_Y) $(shell python3 -c 'print(round($(TOP_WIDTH) - $(TOP_MARGIN_X), 2), round($(TOP_HEIGHT) - $(TOP_MARGIN_Y), 2))')
export SLICE_CHANNEL

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(COMMON)/tapcell.tcl
export PDN_TCL = $(BLOCK)/pdn.tcl
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
# TopMetal2 carries only the supply straps (flow/mps_top/fastroute.tcl)
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export SCAN_CHAINS = 16:clk_core 17:clk_core 18:clk_core 19:clk_sample
export POST_DETAIL_PLACE_TCL = $(COMMON)/connect_supplies.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK)/pins.tcl
export PLACE_DENSITY = 0.65
# Repair to 30% under Liberty's slew limits and 20% under its load limits, as
# in the slice: without margins the flow's buffers on the broadcast control
# nets and the SRAM outputs came out up to 17% over at sign-off (run pass3).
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
# As in the slice, the tree is built without double-spacing rules, which
# global routing otherwise drops net by net in rounds of 30 iterations
# (GRT-0273). CTS_ARGS replaces the flow's own arguments.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export HOLD_SLACK_MARGIN = 0.05
# Sign-off read 0.56 ns more than the flow's final report on the worst top
# path (res_tap_valid[0] to u_dll/point_q[3][7], 2.8 mm out across the strip
# and 0.7 mm back through an inv_1 and a buf_1 on 0.2 pF each), so every
# setup repair of the top, the ECO's too, aims 0.8 ns past zero (run
# pass4-clean).
export SETUP_SLACK_MARGIN = 0.8

# Routing
#
# Global routing ends with about 20 of overflow east of u_cprofile, which the
# detailed router clears, so the stage goes on with it. The first pass takes
# this to get the top routed at all; the overflow is listed as open.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK)/antennas.tcl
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

# Sign-off ECO on the routed top (flow/common/eco.tcl). Without it the routed
# top missed a recovery check by 0.01 ns and two hold checks in the flow's own
# final report; with the slice's form of it, sign-off found slew and load
# misses on the broadcast control nets and 0.04 ns of setup (run pass3).
# Sign-off's slow corner read up to 1.27 times the load that the ECO's nominal
# extraction gave, and 0.33 ns more on the reset's chain of buf_1 cells, hence
# the fraction and the setup margin.
export ECO_TCL = $(COMMON)/eco.tcl
export ECO_CLOCK_SLEW = 0.15
export ECO_CLOCK_BUFFER = sg13g2_buf_8
export ECO_LIMIT_FRACTION = 0.7
export ECO_DATA_BUFFER = sg13g2_buf_8
export ECO_SETUP_MARGIN = 0.8
export ECO_REPEATER_UM = 1000
export ECO_HOLD_MARGIN = 0.05
# A slice input's own wire inside the slice adds up to 99.3 to the cumulative
# antenna ratio of the gate behind it where no diode joins below (run
# pass4-clean, scripts/antenna_inner.tcl), which the top's checker can't see.
# Repair at the top to half the rule covers it.
export ECO_ANTENNA_MARGIN = 50
# Its ECO_ANTENNA_MARGIN already holds the nets into the top's own SRAMs to
# half the rule
export ECO_SRAM_ANTENNA_MARGIN = 0

# The ECO, the corner parasitics of the views (flow/common/corner_spef.tcl)
# and sign-off read the kit's nominal wire capacitance times 1.12 at the slow
# corner and times 0.88 at the fast corner
export ECO_SLOW_CAP_FACTOR = 1.12
export ECO_FAST_CAP_FACTOR = 0.88
