# REMBANG-MPS implementation flow
#
# Each stage runs OpenROAD-flow-scripts' own steps and is redone when the
# content of its inputs changes: a stage's stamp holds a hash of its inputs and
# is rewritten only when that hash differs.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build/flow
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
$(shell mkdir -p $(STAMPS) $(REPORTS))
RESULTS = $(BUILD)/results/ihp-sg13g2/$(1)/base
RESULTS_OF = $(BUILD)/results/ihp-sg13g2/$(1)/$(or $(2),base)
KIT := build/kit/sg13g2_sram.sha256

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) $(if $(SOURCES_$(1)),SOURCES="$(SOURCES_$(1))")
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
SLICE_FILES := $(or $(SOURCES_mps_slice),$(call design_files,mps_slice))
# The top is synthesized on the slice's abstract, so the slice's own units stay out
SHARED_FILES = rtl/mps_pkg.sv rtl/mps_sram_%.sv rtl/mps_clock_gate.sv rtl/mps_sync.sv rtl/mps_reset_sync.sv
SOURCES_mps_top ?= $(filter-out $(filter-out $(SHARED_FILES),$(call design_files,mps_slice)),$(call design_files,mps_top))
TOP_FILES := $(SOURCES_mps_top)
COMMON_TCL = flow/common/scan_replace.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl flow/common/tapcell.tcl flow/common/tracks.tcl flow/common/fastroute.tcl

.PHONY: all tech synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice abstract-slice synth-top floorplan-top place-top cts-top grt-top route-top final-top \
  check-memories check-memories-selftest check-slice-flow check-top-flow check-floorplan check-floorplan-selftest \
  signoff-early signoff views views-mps_slice views-mps_top cell-table lint ci clean FORCE
all: place-slice

# Technology
tech: $(KIT)
$(KIT): FORCE
	python3 scripts/tech_setup.py --out build/kit

# Stamps
#
# A stage's hash covers its input files and the values that ORFS gives its own
# settings, so that a change of a later stage's setting in config.mk does not
# redo synthesis.
print_settings = $(if $(2),$(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) $(if $(SOURCES_$(1)),SOURCES="$(SOURCES_$(1))") $(addprefix print-,$(2)),true)
stage_block = $(firstword $(subst ., ,$(1)))

$(STAMPS)/%.hash: FORCE
	@$(call print_settings,$(call stage_block,$*),$(SETTINGS_$(lastword $(subst ., ,$*))) $(SETTINGS_$*)) | \
	  python3 scripts/stamp.py $@ - $(INPUTS_$*)

SETTINGS_synth = VERILOG_FILES SDC_FILE LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
  SYNTH_MINIMUM_KEEP_SIZE SYNTH_KEEP_MODULES SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE
SETTINGS_floorplan = DIE_AREA CORE_AREA ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES REMOVE_ABC_BUFFERS \
  POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL MACRO_PLACE_HALO TAPCELL_TCL PDN_TCL MAKE_TRACKS FASTROUTE_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN TIE_SEPARATION
SETTINGS_place = PLACE_DENSITY PLACE_PINS_ARGS PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_TCL SCAN_CHAINS POST_DETAIL_PLACE_TCL IO_PLACER_H IO_PLACER_V GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_BUFFER_PORTS SLEW_MARGIN CAP_MARGIN \
  TNS_END_PERCENT SETUP_SLACK_MARGIN
SETTINGS_abstract = CORNERS TYP_LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES ECO_SLOW_CAP_FACTOR ECO_FAST_CAP_FACTOR

INPUTS_mps_slice.synth = $(SLICE_FILES) designs/mps_slice.json constraints/mps_slice.sdc $(KIT)
INPUTS_mps_slice.floorplan = $(call RESULTS,mps_slice)/1_2_yosys.v constraints/mps_slice.sdc \
  $(COMMON_TCL) flow/mps_slice/setup.tcl flow/mps_slice/floorplan.tcl flow/mps_slice/pdn.tcl
INPUTS_mps_slice.place = $(call RESULTS,mps_slice)/2_floorplan.odb $(call RESULTS,mps_slice)/2_floorplan.sdc flow/mps_slice/setup.tcl flow/mps_slice/pins.tcl \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
INPUTS_mps_slice.abstract = $(call RESULTS,mps_slice)/$(SLICE_VIEW_STAGE).odb constraints/mps_slice.sdc flow/common/abstract.tcl \
  flow/common/corner_spef.tcl flow/common/eco_spef.tcl flow/common/view_calibrate.tcl scripts/abstract_antenna.py
INPUTS_mps_top.synth = $(TOP_FILES) designs/mps_top.json constraints/mps_top.sdc $(KIT) $(STAMPS)/mps_slice.abstract.hash \
  flow/mps_top/synth_canonicalize.tcl
INPUTS_mps_top.floorplan = $(call RESULTS,mps_top)/1_2_yosys.v constraints/mps_top.sdc $(call RESULTS,mps_slice)/mps_slice.lef \
  $(COMMON_TCL) flow/mps_top/setup.tcl flow/mps_top/floorplan.tcl flow/mps_top/pdn.tcl flow/mps_top/fastroute.tcl
INPUTS_mps_top.place = $(call RESULTS,mps_top)/2_floorplan.odb $(call RESULTS,mps_top)/2_floorplan.sdc flow/mps_top/setup.tcl flow/mps_top/pins.tcl \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

SETTINGS_cts = PRE_CTS_TCL POST_CTS_TCL CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_ARGS SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN \
  SETUP_SLACK_MARGIN TNS_END_PERCENT
SETTINGS_grt = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL GLOBAL_ROUTE_ARGS SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT SLEW_MARGIN CAP_MARGIN \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
SETTINGS_route = PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION \
  MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS OR_SEED
SETTINGS_final = USE_FILL FILL_CONFIG PWR_NETS_VOLTAGES GND_NETS_VOLTAGES ADDITIONAL_GDS ECO_TCL ECO_SLOW_CAP_FACTOR ECO_FAST_CAP_FACTOR ECO_CLOCK_SLEW ECO_CLOCK_BUFFER ECO_DATA_BUFFER \
  ECO_LIMIT_FRACTION ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPEATER_UM ECO_ANTENNA_MARGIN ECO_SRAM_ANTENNA_MARGIN \
  SLEW_MARGIN CAP_MARGIN HOLD_SLACK_MARGIN FILL_CELLS

define layout_inputs
INPUTS_$(1).cts = $(call RESULTS,$(1))/3_place.odb $(call RESULTS,$(1))/3_place.sdc flow/$(1)/clock_pre.tcl flow/$(1)/clock.tcl \
  flow/common/macro_clock.tcl $(2)
INPUTS_$(1).grt = $(call RESULTS,$(1))/4_cts.odb $(call RESULTS,$(1))/4_cts.sdc flow/common/fastroute.tcl $(3)
INPUTS_$(1).route = $(call RESULTS,$(1))/5_1_grt.odb $(call RESULTS,$(1))/5_1_grt.sdc flow/common/cut_spacing.tcl \
  flow/common/route_pre.tcl flow/common/route_post.tcl
INPUTS_$(1).final = $(call RESULTS,$(1))/5_route.odb $(call RESULTS,$(1))/5_route.sdc flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_spef.tcl \
  flow/common/cut_spacing.tcl $(4)
endef
$(eval $(call layout_inputs,mps_slice,,flow/mps_slice/antennas.tcl))
# The top's tree and timing repair read the slice's timing views, and its
# floorplan the slice's abstract
SLICE_RESULTS = $(call RESULTS,mps_slice)
$(eval $(call layout_inputs,mps_top,$(addprefix $(SLICE_RESULTS)/mps_slice_,slow.lib typ.lib fast.lib),flow/mps_top/antennas.tcl flow/mps_top/fastroute.tcl))

# Synthesis, floorplan and placement of a block
define block_stages
$(STAMPS)/$(1).synth.done: $(STAMPS)/$(1).synth.hash
	$(call ORFS,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$(OPENROAD) -python scripts/count_cells.py $(call RESULTS,$(1))/1_synth.odb synthesis 2>&1 | sed -n '/ after /,$$$$p' | tee $(REPORTS)/$(1)/cells_synthesis.txt
	touch $$@

$(STAMPS)/$(1).floorplan.hash: $(STAMPS)/$(1).synth.done
$(STAMPS)/$(1).floorplan.done: $(STAMPS)/$(1).floorplan.hash
	$(call ORFS,$(1)) do-floorplan
	touch $$@

$(STAMPS)/$(1).place.hash: $(STAMPS)/$(1).floorplan.done
$(STAMPS)/$(1).place.done: $(STAMPS)/$(1).place.hash
	$(call ORFS,$(1)) do-place
	$(OPENROAD) -python scripts/count_cells.py $(call RESULTS,$(1))/3_place.odb placement 2>&1 | sed -n '/ after /,$$$$p' | tee $(REPORTS)/$(1)/cells_placement.txt
	ODB_FILE=$(call RESULTS,$(1))/3_place.odb DEF_FILE=$(call RESULTS,$(1))/3_place.def $(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	touch $$@

$(STAMPS)/$(1).cts.hash: $(STAMPS)/$(1).place.done
$(STAMPS)/$(1).cts.done: $(STAMPS)/$(1).cts.hash
	$(call ORFS,$(1)) do-cts
	touch $$@

$(STAMPS)/$(1).grt.hash: $(STAMPS)/$(1).cts.done
$(STAMPS)/$(1).grt.done: $(STAMPS)/$(1).grt.hash
	$(call ORFS,$(1)) do-grt
	touch $$@

$(STAMPS)/$(1).route.hash: $(STAMPS)/$(1).grt.done
$(STAMPS)/$(1).route.done: $(STAMPS)/$(1).route.hash
	$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

$(STAMPS)/$(1).final.hash: $(STAMPS)/$(1).route.done
$(STAMPS)/$(1).final.done: $(STAMPS)/$(1).final.hash
	$(call ORFS,$(1)) do-6_1_fill do-6_1_fill.sdc
	if [ -n "$$$$($(call print_settings,$(1),ECO_TCL) | sed -n 's/^ECO_TCL: *//p')" ]; then \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_eco_extract && \
	  $(call ORFS,$(1)) run RUN_SCRIPT=$$$$($(call print_settings,$(1),ECO_TCL) | sed -n 's/^ECO_TCL: *//p') \
	    RUN_LOG_NAME_STEM=6_1_eco; fi
	$(call ORFS,$(1)) do-6_final.sdc do-6_report elapsed do-gds
	$(OPENROAD) -python scripts/count_cells.py $(call RESULTS,$(1))/6_final.odb routing 2>&1 | sed -n '/ after /,$$$$p' | tee $(REPORTS)/$(1)/cells_final.txt
	touch $$@
endef
$(eval $(call block_stages,mps_slice))
$(eval $(call block_stages,mps_top))
$(STAMPS)/mps_slice.synth.done $(STAMPS)/mps_top.synth.done: | $(REPORTS)/mps_slice $(REPORTS)/mps_top
$(STAMPS)/mps_slice.synth.hash $(STAMPS)/mps_top.synth.hash: | $(KIT)
$(REPORTS)/%:
	mkdir -p $@

synth-slice: $(STAMPS)/mps_slice.synth.done
floorplan-slice: $(STAMPS)/mps_slice.floorplan.done
place-slice: $(STAMPS)/mps_slice.place.done
cts-slice: $(STAMPS)/mps_slice.cts.done
grt-slice: $(STAMPS)/mps_slice.grt.done
route-slice: $(STAMPS)/mps_slice.route.done
final-slice: $(STAMPS)/mps_slice.final.done

# Abstract and timing views of the routed slice, one corner a session: with
# several corners loaded the fast view would get the slow corner's
# clock-to-output.
# SLICE_VIEW_STAGE=4_cts gives early views, before the slice is routed, so
# that the top can be tried out.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_STAMP = $(if $(filter 4_cts,$(SLICE_VIEW_STAGE)),cts,final)

# Views of a level: $(1) the level, $(2) the stage, $(3) its modes, $(4) more
# settings for a sign-off mode's sessions, $(5) the flow variant if not base. The routed stage first gets its
# SPEF at each corner (flow/common/corner_spef.tcl). The flow mode's views are
# named LEVEL_CORNER.lib and a sign-off mode's LEVEL_MODE_CORNER.lib; the
# abstract is written once, with the first mode's slow view. The three corners
# of a mode run side by side.
define level_abstract
	$(if $(filter 6_final,$(2)),$(call ORFS,$(1)) $(if $(5),FLOW_VARIANT=$(5)) run RUN_SCRIPT=$(CURDIR)/flow/common/corner_spef.tcl \
	  RUN_LOG_NAME_STEM=corner_spef ABSTRACT_STAGE=$(2))
	first=$(firstword $(3)); for mode in $(3); do \
	  pids=""; \
	  for corner in slow typ fast; do \
	    name=$(1)_$$corner.lib; extra=""; \
	    if [ $$mode != flow ]; then name=$(1)_$${mode}_$$corner.lib; extra="$(4)"; fi; \
	    $(call ORFS,$(1)) $(if $(5),FLOW_VARIANT=$(5)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${mode}_$$corner \
	      CORNERS=$$corner VIEW_MODE=$$mode ABSTRACT_STAGE=$(2) VIEW_FILE=$(CURDIR)/$(call RESULTS_OF,$(1),$(5))/$$name \
	      VIEW_LEF=$$([ $$mode = $$first ] && [ $$corner = slow ] && echo 1 || echo 0) $$extra \
	      >/dev/null 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || { echo "abstract $$mode failed: see $(BUILD)/logs/ihp-sg13g2/$(1)/$(or $(5),base)/abstract_$${mode}_*.log"; exit 1; }; done; \
	  grep -h "^Clock-tree-path arcs on\|^Block latency" $(BUILD)/logs/ihp-sg13g2/$(1)/$(or $(5),base)/abstract_$${mode}_*.log; \
	done
	$(OPENROAD) -python scripts/abstract_antenna.py $(call RESULTS_OF,$(1),$(5))/$(2).odb $(call RESULTS_OF,$(1),$(5))/$(1).lef
endef

$(STAMPS)/mps_slice.abstract.hash: $(STAMPS)/mps_slice.$(SLICE_VIEW_STAMP).done
$(STAMPS)/mps_slice.abstract.done: $(STAMPS)/mps_slice.abstract.hash
	$(call level_abstract,mps_slice,$(SLICE_VIEW_STAGE),flow func shift)
	touch $@
abstract-slice: $(STAMPS)/mps_slice.abstract.done

$(STAMPS)/mps_top.synth.hash: $(STAMPS)/mps_slice.abstract.done
synth-top: $(STAMPS)/mps_top.synth.done
floorplan-top: $(STAMPS)/mps_top.floorplan.done
place-top: $(STAMPS)/mps_top.place.done
cts-top: $(STAMPS)/mps_top.cts.done
grt-top: $(STAMPS)/mps_top.grt.done
route-top: $(STAMPS)/mps_top.route.done
final-top: $(STAMPS)/mps_top.final.done

# Checks
SLICE_PLACED = $(call RESULTS,mps_slice)/3_place.odb

# Unconstrained endpoints, names that match nothing, illegal placement and
# unconnected supplies fail a placed block
define check_flow
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl CHECK_STAGE=3_place \
	  RUN_LOG_NAME_STEM=check_flow >$(REPORTS)/$(1)/check_flow.log 2>&1 || \
	  { grep -E "FLOW CHECK|ERROR|Error" $(REPORTS)/$(1)/check_flow.log; exit 1; }
	@if grep -E "WARNING STA-[0-9]+.* not found" $(REPORTS)/$(1)/check_flow.log; then \
	  echo "FLOW CHECK FAIL: a constraint names an object that does not exist"; exit 1; fi
	@grep -E "FLOW CHECK|^worst slack|^tns" $(REPORTS)/$(1)/check_flow.log
endef
check-slice-flow: $(STAMPS)/mps_slice.place.done
	$(call check_flow,mps_slice)
check-top-flow: $(STAMPS)/mps_top.place.done
	$(call check_flow,mps_top)

MEMORY_INPUTS = $(wildcard $(call RESULTS,mps_slice)/1_2_yosys.v $(call RESULTS,mps_slice)/3_place.def \
  $(call RESULTS,mps_slice)/6_final.v $(call RESULTS,mps_slice)/6_final.def \
  $(call RESULTS,mps_top)/1_2_yosys.v $(call RESULTS,mps_top)/3_place.def \
  $(call RESULTS,mps_top)/6_final.v $(call RESULTS,mps_top)/6_final.def)

check-memories: $(STAMPS)/mps_slice.synth.done
	python3 scripts/check_memories.py $(MEMORY_INPUTS)

# The check must refuse a netlist that holds the withdrawn two-port 1024x32
check-memories-selftest:
	python3 scripts/check_memories.py --level slice tests/cases/withdrawn_macro.v >$(BUILD)/memory_selftest.log 2>&1; \
	  status=$$?; cat $(BUILD)/memory_selftest.log; \
	  test $$status -eq 1 && grep -q "RM_IHPSG13_2P_1024x32_c2_bm_bist is withdrawn" $(BUILD)/memory_selftest.log

check-floorplan: $(STAMPS)/mps_slice.place.done
	$(OPENROAD) -python scripts/check_floorplan.py --config flow/mps_slice/config.mk \
	  --synthesized $(call RESULTS,mps_slice)/1_synth.odb $(SLICE_PLACED)

# The check must refuse a placement with a misturned macro
check-floorplan-selftest: $(STAMPS)/mps_slice.place.done
	$(OPENROAD) -python scripts/check_floorplan.py --config flow/mps_slice/config.mk \
	  --synthesized $(call RESULTS,mps_slice)/1_synth.odb --turn u_bank1 R0 $(SLICE_PLACED) >$(BUILD)/floorplan_selftest.log 2>&1; \
	  status=$$?; tail -5 $(BUILD)/floorplan_selftest.log; \
	  test $$status -eq 1 && grep -q "FAIL macro/u_bank1/orientation" $(BUILD)/floorplan_selftest.log

signoff-early: $(STAMPS)/mps_slice.place.done $(STAMPS)/mps_top.synth.done
	signoff run signoff/mps_slice.toml --early $(SLICE_PLACED)
	signoff run signoff/mps_top.toml --early $(call RESULTS,mps_top)/1_2_yosys.v

SRAM_MODELS = $(addprefix build/kit/sg13g2_sram/verilog/,RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

lint: $(KIT)
	verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module mps_top $(call design_files,mps_top) \
	  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v $(SRAM_MODELS) 2>&1 | grep -v "^ " | grep rtl/ || true

# Scan shift
#
# The flow stitches the chains after placement, so these read the final
# netlists. make check-scan-slice SCAN_SLICE_NETLIST=$(SLICE_PLACED) shifts the
# placed slice instead.
.PHONY: check-scan-slice check-scan-top check-scan-selftest
SCAN_BUILD := build/scan
SCAN_SLICE_NETLIST ?= $(call RESULTS,mps_slice)/6_final.v
SCAN_TOP_NETLIST ?= $(call RESULTS,mps_top)/6_final.v
SCAN_SIM = python3 scripts/scan_shift_sim.py

check-scan-slice: $(KIT)
	$(SCAN_SIM) --top mps_slice --build $(SCAN_BUILD)/mps_slice $(SCAN_SLICE_NETLIST)

check-scan-top: $(KIT)
	$(SCAN_SIM) --top mps_top --build $(SCAN_BUILD)/mps_top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# The check must refuse a placed slice whose chain 1 is cut in the middle
check-scan-selftest: $(KIT) $(STAMPS)/mps_slice.place.done
	python3 tests/cases/cut_scan_link.py --chain 1 $(SLICE_PLACED) $(SCAN_BUILD)/selftest/cut_chain1.v
	$(SCAN_SIM) --top mps_slice --build $(SCAN_BUILD)/selftest $(SCAN_BUILD)/selftest/cut_chain1.v \
	  >$(SCAN_BUILD)/selftest.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/selftest.log; \
	  test $$status -eq 1 && grep -Eq "^1 +clk_core .* FAIL$$" $(SCAN_BUILD)/selftest.log && \
	  grep -q "scan shift: 3 passed, 1 failed" $(SCAN_BUILD)/selftest.log

# Hand-off views
#
# GDS, abstract, timing views for each corner, netlist, parasitics and
# constraints of both levels, under build/handoff/LEVEL.
HANDOFF := build/handoff
$(STAMPS)/mps_top.abstract.hash: $(STAMPS)/mps_top.final.done
INPUTS_mps_top.abstract = $(call RESULTS,mps_top)/6_final.odb constraints/mps_top.sdc flow/common/abstract.tcl \
  flow/common/corner_spef.tcl flow/common/eco_spef.tcl flow/common/view_calibrate.tcl scripts/abstract_antenna.py $(STAMPS)/mps_slice.abstract.hash
$(STAMPS)/mps_top.abstract.done: $(STAMPS)/mps_top.abstract.hash
	$(call level_abstract,mps_top,6_final,func shift,SLICE_VIEW_MODE=$$mode VIEW_CALIBRATE=1)
	touch $@

# The sign-off modes of a level, as MODE=SDC,SDC words from its configuration
signoff_modes = $(shell python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  assert not any("vars" in mode for mode in modes), "mode variables are not handed off"; \
  print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in modes))' signoff/$(1).toml)

# The top's final GDS already holds the slices and every SRAM, merged in by
# its own final stage. The SPEF goes out at each sign-off corner, and the
# Liberty for each sign-off mode at each corner. Each mode's SDC is written by
# flow/common/mode_sdc.tcl in a session of its own.
VIEW_CORNERS = slow typ fast
# The top's views carry its OCV in a late (max) and an early (min) copy
# (flow/common/view_calibrate.tcl); the slice's are for the top's sessions,
# which derate them as cells
VIEW_LIBS_mps_top = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),mps_top_$(mode)_$(corner)_max.lib mps_top_$(mode)_$(corner)_min.lib))
VIEW_LIBS_mps_slice = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),mps_slice_$(mode)_$(corner).lib))
define level_views
	rm -rf $(HANDOFF)/$(1)$(if $(2),-$(2))
	mkdir -p $(HANDOFF)/$(1)$(if $(2),-$(2))
	cp $(call RESULTS_OF,$(1),$(2))/6_final.gds $(HANDOFF)/$(1)$(if $(2),-$(2))/$(1).gds
	cp $(call RESULTS_OF,$(1),$(2))/$(1).lef $(HANDOFF)/$(1)$(if $(2),-$(2))/
	cp $(addprefix $(call RESULTS_OF,$(1),$(2))/,$(VIEW_LIBS_$(1))) $(HANDOFF)/$(1)$(if $(2),-$(2))/
	cp $(call RESULTS_OF,$(1),$(2))/6_final.v $(HANDOFF)/$(1)$(if $(2),-$(2))/$(1).v
	for corner in $(VIEW_CORNERS); do cp $(call RESULTS_OF,$(1),$(2))/6_final_$$corner.spef $(HANDOFF)/$(1)$(if $(2),-$(2))/$(1)_$$corner.spef || exit 1; done
	for entry in $(call signoff_modes,$(1)); do \
	  mode=$${entry%%=*}; \
	  log=$(BUILD)/logs/ihp-sg13g2/$(1)/$(or $(2),base)/views_sdc_$$mode.log; \
	  $(call ORFS,$(1)) $(if $(2),FLOW_VARIANT=$(2)) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
	    CORNERS="slow typ fast" SIGNOFF_MODE=$$mode MODE_SDC_FILES="$$(echo $${entry#*=} | tr , ' ')" \
	    MODE_SDC_OUT=$(CURDIR)/$(HANDOFF)/$(1)$(if $(2),-$(2))/$(1)_$$mode.sdc >/dev/null || { tail -5 $$log; exit 1; }; \
	  tail -1 $$log; \
	done
endef

views-mps_slice: $(STAMPS)/mps_slice.abstract.done
	$(call level_views,mps_slice)

views-mps_top: $(STAMPS)/mps_top.abstract.done
	$(call level_views,mps_top)

views: views-mps_slice views-mps_top
	ls -l $(HANDOFF)/*

# Integration trial
#
# The top's views as a chip team reads them: the top as a macro in an empty
# chip, its supplies joined, and its ports timed against the interface budgets
# in each mode and corner, beside the top's own sign-off figures. It fails
# when any port group reads more than 0.02 ns above sign-off, or is timed by
# the views where sign-off's report gives no figure.
TRIAL := build/integration
TRIAL_SIGNOFF ?= $(SIGNOFF_RUNS)/mps_top/timing
TRIAL_VIEWS ?= $(HANDOFF)/mps_top
.PHONY: integration-trial integration-trial-run
integration-trial: views
	$(MAKE) --no-print-directory integration-trial-run
integration-trial-run:
	mkdir -p $(TRIAL)
	for mode in func shift; do \
	  for corner in slow typ fast; do \
	    TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_OUT=$(TRIAL) \
	      TRIAL_SIGNOFF=$(TRIAL_SIGNOFF) FLOW_HOME=$(FLOW_HOME) \
	      openroad -exit -no_init -no_splash -threads 2 scripts/integration_trial.tcl >$(TRIAL)/trial_$${mode}_$$corner.log 2>&1 || \
	      { tail -5 $(TRIAL)/trial_$${mode}_$$corner.log; exit 1; }; \
	    echo "== $$mode $$corner"; sed -n '/^u_top\/V/p; /^balanced/p; /^group/,/^views not compared/p' $(TRIAL)/trial_$${mode}_$$corner.log; \
	  done; \
	done
	@lists=$$(grep -h -e '^views above' -e '^views not compared' $(TRIAL)/trial_*_*.log | wc -l); \
	misses=$$(grep -h -e '^views above' -e '^views not compared' $(TRIAL)/trial_*_*.log | grep -vc ': none$$'); \
	if [ "$$lists" != 12 ]; then echo "integration trial: $$lists of 12 summary lines found"; exit 1; fi; \
	if [ "$$misses" != 0 ]; then echo "integration trial: $$misses of 12 lists name groups above the bar or not compared"; exit 1; fi; \
	echo "integration trial: no group above the bar, every group compared"

# Cell table of the plan, from both levels' final databases; RUN names the run
# in the table's first line
RUN ?= $(shell git rev-parse --short HEAD)
cell-table:
	$(OPENROAD) -python scripts/cell_table.py $(RUN) $(call RESULTS,mps_slice)/6_final.odb \
	  $(call RESULTS,mps_top)/6_final.odb 2>&1 | sed -n '/^\.\. Generated/,$$p' > $(REPORTS)/cell_counts.rst
	test -s $(REPORTS)/cell_counts.rst
	cp $(REPORTS)/cell_counts.rst doc/cell_counts.rst

# Sign-off
#
# Both levels to GDS and views, the signoff command on the slice and on the
# top (the top's run reads the slice's report, so it starts once the slice's
# run has ended), then the project's own checks. The slice's signoff run and
# its klayout antenna run start as soon as the slice's views are written and
# run beside the top's flow; the top's antenna run starts once the top's GDS
# is written. Every step runs; make fails at the end if any failed.
SIGNOFF_CHECKS = check-memories check-memories-selftest check-scan-slice check-scan-top check-scan-selftest \
  check-reset-x check-reset-x-selftest check-reset-x-netlist check-flat-timing check-utilization check-channels \
  check-ir-sum check-hier-selftest check-antenna-selftest check-antenna-inner check-antenna-inner-selftest \
  bench-selftest check-latency check-latency-selftest
# SIGNOFF_ARGS goes to each signoff run, for example "-j 12 --record".
SIGNOFF_ARGS ?=
signoff: views-mps_slice
	@failed=""; pids=""; \
	signoff run signoff/mps_slice.toml $(SIGNOFF_ARGS) >$(REPORTS)/signoff_mps_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory check-antenna-slice >$(REPORTS)/check-antenna-slice.log 2>&1 & pids="$$pids $$!:check-antenna-slice"; \
	$(MAKE) --no-print-directory views-mps_top >$(REPORTS)/views-mps_top.log 2>&1 || failed="$$failed views-mps_top"; \
	echo "views-mps_top: $$(tail -1 $(REPORTS)/views-mps_top.log)"; \
	$(MAKE) --no-print-directory check-antenna-top >$(REPORTS)/check-antenna-top.log 2>&1 & pids="$$pids $$!:check-antenna-top"; \
	wait $$slice || failed="$$failed signoff:mps_slice"; \
	tail -1 $(REPORTS)/signoff_mps_slice.log; \
	signoff run signoff/mps_top.toml $(SIGNOFF_ARGS) >$(REPORTS)/signoff_mps_top.log 2>&1 || failed="$$failed signoff:mps_top"; \
	tail -1 $(REPORTS)/signoff_mps_top.log; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check >$(REPORTS)/$$check.log 2>&1 || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -1 $(REPORTS)/$$check.log)"; \
	done; \
	for job in $$pids; do \
	  wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	  echo "$${job#*:}: $$(tail -1 $(REPORTS)/$${job#*:}.log)"; \
	done; \
	$(MAKE) --no-print-directory stage-digits >$(REPORTS)/stage-digits.log 2>&1 || failed="$$failed stage-digits"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# Release runs
#
# signoff's release bars on every configuration, each in a folder of its own,
# once make signoff has built and recorded them. A release run compares the
# figures with runs/signoff.csv, which signoff writes only in a run of its own
# (--record), so the two cannot be one run. The top's run reads the slice's
# report from make signoff's run, and both can run beside make
# signoff's own checks.
SIGNOFF_CONFIGS = mps_slice mps_top
RELEASE_ARGS ?= -j 4
.PHONY: release-runs
release-runs:
	@mkdir -p build/signoff-release; failed=""; pids=""; \
	for name in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$name.toml --release $(RELEASE_ARGS) --out build/signoff-release/$$name \
	    >$(REPORTS)/release_$$name.log 2>&1 & pids="$$pids $$!:$$name"; \
	done; \
	for job in $$pids; do \
	  wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	  echo "release $${job#*:}: $$(tail -1 $(REPORTS)/release_$${job#*:}.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-runs: failed:$$failed"; exit 1; fi

# SHA-1 of every stage database and view of both levels, and of the tools;
# make stage-digits DIGITS_COMPARE=runs/digits/RUN.txt compares a build with a
# recorded one, stage by stage
.PHONY: stage-digits
DIGITS_COMPARE ?=
stage-digits:
	python3 scripts/stage_digits.py $(BUILD)/results/ihp-sg13g2 > $(REPORTS)/stage_digits.txt
	cat $(REPORTS)/stage_digits.txt
	$(if $(DIGITS_COMPARE),python3 scripts/stage_digits.py $(BUILD)/results/ihp-sg13g2 --compare $(DIGITS_COMPARE))

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)

# Four-state reset check
#
# Icarus runs of each level from an unknown start through both resets at their minimum
# length. The kit is built only when it is missing, because make tech rewrites it.
RESET_X = python3 scripts/reset_x_sim.py
RESET_X_KIT = $(if $(wildcard $(KIT)),,$(KIT))
RESET_X_PATCH = tests/cases/reset_x_epoch.patch
RESET_X_LOGS = build/resetx

.PHONY: check-reset-x check-reset-x-selftest check-reset-x-netlist

check-reset-x: $(RESET_X_KIT)
	$(RESET_X) --level slice
	$(RESET_X) --level top

# Both levels must refuse the slice control without the reset of sts_epoch
check-reset-x-selftest: $(RESET_X_KIT)
	mkdir -p $(RESET_X_LOGS)
	for level in slice top; do \
	  $(RESET_X) --level $$level --patch $(RESET_X_PATCH) >$(RESET_X_LOGS)/selftest_$$level.log 2>&1; \
	  status=$$?; cat $(RESET_X_LOGS)/selftest_$$level.log; \
	  test $$status -eq 1 && grep -q "RESET X FAIL: sts_epoch is x" $(RESET_X_LOGS)/selftest_$$level.log || exit 1; \
	done

check-reset-x-netlist: $(call RESULTS,mps_slice)/6_final.v $(RESET_X_KIT)
	$(RESET_X) --level slice --netlist $<

# Hierarchy checks
#
# The targets that signoff does not judge across the levels: flat timing,
# slice utilization, channels between the slices and IR drop summed over the
# levels. They read what the flow and the sign-off runs left, and a missing
# input fails. Until both levels have a sign-off run, flat timing reads placed
# netlists with estimated parasitics, written here from each level's database.
.PHONY: check-flat-timing check-utilization check-channels check-ir-sum check-hier-selftest
HIER := build/hier
HIER_KIT = $(if $(wildcard $(KIT)),,$(KIT))
HIER_OPENROAD := openroad -exit -no_init -threads 2
SIGNOFF_RUNS := build/signoff
final_or_placed = $(firstword $(wildcard $(call RESULTS,$(1))/6_final.odb) $(call RESULTS,$(1))/3_place.odb)
HIER_SLICE_DB ?= $(call final_or_placed,mps_slice)
HIER_TOP_DB ?= $(call final_or_placed,mps_top)
HIER_SLICE_PLACED ?= $(call RESULTS,mps_slice)/3_place.odb
HIER_TOP_PLACED ?= $(call RESULTS,mps_top)/3_place.odb
PLACED_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,2P_512x32 1P_512x32 1P_64x64 1P_256x48,build/kit/sg13g2_sram/lib/RM_IHPSG13_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

# Flat timing into folder $(1), with more arguments $(2)
define flat_timing
	if [ -f $(SIGNOFF_RUNS)/mps_top/layout/final.v ] && [ -f $(SIGNOFF_RUNS)/mps_slice/layout/final.v ]; then \
	  python3 scripts/flat_timing.py --signoff $(SIGNOFF_RUNS) --out $(1) $(2); \
	else \
	  mkdir -p $(HIER)/placed && \
	  PLACED_DB=$(HIER_SLICE_PLACED) PLACED_LIBS="$(PLACED_LIBS)" PLACED_OUT=$(HIER)/placed/mps_slice \
	    $(HIER_OPENROAD) scripts/write_placed_views.tcl >$(HIER)/placed/mps_slice.log 2>&1 && \
	  PLACED_DB=$(HIER_TOP_PLACED) PLACED_LIBS="$(PLACED_LIBS)" PLACED_OUT=$(HIER)/placed/mps_top \
	    $(HIER_OPENROAD) scripts/write_placed_views.tcl >$(HIER)/placed/mps_top.log 2>&1 || \
	    { tail -3 $(HIER)/placed/*.log; echo "FLAT TIMING FAIL: no placed views"; exit 1; }; \
	  python3 scripts/flat_timing.py --placed $(HIER)/placed --out $(1) $(2); \
	fi
endef

check-flat-timing: | $(HIER_KIT)
	$(call flat_timing,$(HIER)/flat)

check-utilization:
	$(HIER_OPENROAD) -python scripts/check_utilization.py $(HIER_SLICE_DB)

check-channels:
	$(HIER_OPENROAD) -python scripts/check_channels.py $(HIER_TOP_DB)

check-ir-sum:
	python3 scripts/check_ir_sum.py --slice $(SIGNOFF_RUNS)/mps_slice/report.json --top $(SIGNOFF_RUNS)/mps_top/report.json

# Antennas across the slice edges, with the stricter copy of the kit's deck
# (sign-off's antenna check has no gate areas for the slice's inputs)
.PHONY: check-antenna-top check-antenna-selftest
check-antenna-top:
	scripts/antenna_strict.sh $(call RESULTS,mps_top)/6_final.gds mps_top $(HIER)/antenna

# The same deck on the slice's own layout, with its inputs left open
.PHONY: check-antenna-slice check-antenna-inner check-antenna-inner-selftest
check-antenna-slice:
	scripts/antenna_strict.sh $(call RESULTS,mps_slice)/6_final.gds mps_slice $(HIER)/antenna_slice

# The top repairs its antennas to half the rule (ECO_ANTENNA_MARGIN), which
# must cover what the slice's own wires add behind each slice input
check-antenna-inner:
	mkdir -p $(HIER)
	DB=$(call RESULTS,mps_slice)/6_final.odb $(HIER_OPENROAD) scripts/antenna_inner.tcl >$(HIER)/antenna_inner.log 2>&1
	python3 scripts/antenna_inner.py $(HIER)/antenna_inner.log --limit 100

check-antenna-inner-selftest:
	mkdir -p $(HIER)
	python3 scripts/antenna_inner.py tests/cases/antenna_inner.log --limit 100 >$(HIER)/antenna_inner_selftest.log 2>&1; \
	  status=$$?; cat $(HIER)/antenna_inner_selftest.log; \
	  test $$status -eq 1 && grep -q "ANTENNA INNER FAIL: 120.50 over 100.00" $(HIER)/antenna_inner_selftest.log

# The report reader must refuse a report whose cumulative ratio is over the
# bar while each layer's own ratio is under it
check-antenna-selftest:
	mkdir -p $(HIER)
	python3 scripts/antenna_report.py tests/cases/antenna_over.lyrdb --allow 220 >$(HIER)/antenna_selftest.log 2>&1; \
	  status=$$?; cat $(HIER)/antenna_selftest.log; \
	  test $$status -eq 1 && grep -q "worst readable ratio 240.1, 1 over 220" $(HIER)/antenna_selftest.log

# The top's ten worst setup paths at sign-off (func, slow) beside the flow's
# own figures for the same endpoints
WORST_TSV = $(SIGNOFF_RUNS)/mps_top/timing/func/slow_1p08V_125C/sta.tsv
.PHONY: worst-paths-top
worst-paths-top:
	mkdir -p $(HIER)
	python3 scripts/worst_paths.py endpoints $(WORST_TSV) 10 $(CURDIR)/$(HIER)/worst_paths.txt
	$(call ORFS,mps_top) run RUN_SCRIPT=$(CURDIR)/flow/common/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths CORNERS=slow \
	  WORST_PATHS=$(CURDIR)/$(HIER)/worst_paths.txt >$(HIER)/worst_paths.log 2>&1 || { tail -5 $(HIER)/worst_paths.log; exit 1; }
	python3 scripts/worst_paths.py table $(WORST_TSV) $(HIER)/worst_paths.txt.flow | tee $(HIER)/worst_paths.rpt

# Each check must refuse its bad input: the core clock at half its period, a
# slice outline too small for its macro, a slice moved 10 um east and reports
# whose drops add up to more than 3%
HIER_LEFS = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
  build/kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

check-hier-selftest: | $(HIER_KIT)
	mkdir -p $(HIER)/selftest
	{ $(call flat_timing,$(HIER)/selftest/flat,--extra-sdc tests/cases/flat_timing_tight.sdc); } \
	  >$(HIER)/selftest/flat_timing.log 2>&1; \
	  status=$$?; head -8 $(HIER)/selftest/flat_timing.log; tail -6 $(HIER)/selftest/flat_timing.log; \
	  test $$status -eq 1 && grep -Eq "^func +slow .*clk_core 4.340" $(HIER)/selftest/flat_timing.log && \
	  grep -q "^FAIL setup func/slow" $(HIER)/selftest/flat_timing.log
	$(HIER_OPENROAD) -python scripts/check_utilization.py $(addprefix --lef ,$(HIER_LEFS)) tests/cases/utilization_dense.def \
	  >$(HIER)/selftest/utilization.log 2>&1; \
	  status=$$?; tail -4 $(HIER)/selftest/utilization.log; \
	  test $$status -eq 1 && grep -q "FAIL utilization: 76.4% against 56%" $(HIER)/selftest/utilization.log
	$(HIER_OPENROAD) -python scripts/check_channels.py --move u_slice2 10 $(HIER_TOP_DB) >$(HIER)/selftest/channels.log 2>&1; \
	  status=$$?; tail -4 $(HIER)/selftest/channels.log; \
	  test $$status -eq 1 && grep -q "FAIL channel u_slice1/u_slice2" $(HIER)/selftest/channels.log
	python3 scripts/check_ir_sum.py --slice tests/cases/ir_sum_slice.json --top tests/cases/ir_sum_top.json \
	  >$(HIER)/selftest/ir_sum.log 2>&1; \
	  status=$$?; cat $(HIER)/selftest/ir_sum.log; \
	  test $$status -eq 1 && grep -q "FAIL VDD: 36.60 mV summed, limit 36.0 mV" $(HIER)/selftest/ir_sum.log
	@echo "hierarchy self-tests: each check refused its bad input"

# Testbench self-test
#
# Each patch breaks one rule of the interface in a copy of the RTL, and the named run of
# the top-level testbench must fail on it with the message of that rule.
BENCH_SELFTEST = build/bench/selftest
comma := ,
bench_refuses = python3 scripts/bench_selftest.py --patch tests/cases/$(1).patch --run "$(2)" --out $(BENCH_SELFTEST)/$(1) \
  >$(BENCH_SELFTEST)/$(1).log 2>&1; \
  status=$$?; cat $(BENCH_SELFTEST)/$(1).log; \
  test $$status -eq 1 && grep -q "$(3)" $(BENCH_SELFTEST)/$(1).log

.PHONY: bench-selftest

bench-selftest:
	mkdir -p $(BENCH_SELFTEST)
	$(call bench_refuses,bench_window_span,test=windows,BENCH FAIL .*a window just present must end with status 3 after 1 passes)
	$(call bench_refuses,bench_count_gray,test=windows,BENCH FAIL .*a window just present must end with status 3 after 1 passes)
	$(call bench_refuses,bench_readout_yield,test=backpressure seed=1,BENCH FAIL .*the first search gave)
	$(call bench_refuses,bench_readout_full,test=backpressure seed=1,BENCH FAIL .*DONE 2302100000000004 of search 4$(comma) but search 3 has not reported)
	$(call bench_refuses,bench_dll_unblocked,test=blocked,BENCH FAIL .*report 3640ffc000000000 mismatch$(comma) expected 3640ffc100000000)
	$(call bench_refuses,bench_epoch_open,test=epoch_last_pass,BENCH FAIL .*must retire the search with status 2 after 8 passes)
	$(call bench_refuses,bench_epoch_waiting,test=epoch_last_pass,BENCH FAIL .*whose read-out had not been issued)
	$(call bench_refuses,bench_epoch_agree,test=epoch_split,BENCH FAIL .*must end with status 0 after 8 passes)
	@echo "bench self-test: every patch was refused"

# Buffer read latency
#
# The unit bench measures the main stream at the chip buffer's ports. The top-level
# workload run, with the read probe bound into every slice, measures both streams of each
# slice from the address register to the delay-line head. Every figure must be 4 cycles.
LATENCY := build/latency
LATENCY_PATCH = tests/cases/latency_extra_stage.patch

.PHONY: check-latency check-latency-selftest

check-latency:
	tb/run_bench.sh chipbuf
	tb/run_bench.sh top test=workload
	@grep -h "^FIGURE read_latency" build/tb/run.test=chipbuf.log build/tb/run.test=workload.log | \
	  awk '{ print } $$3 != 4 { wrong++ } \
	    END { if (NR != 9 || wrong) { print "LATENCY FAIL: " NR " of 9 figures, " wrong + 0 " not 4 cycles"; exit 1 } \
	    print "read latency: 4 cycles in all 9 figures" }'

# Both benches must refuse a main stream with one register more
check-latency-selftest:
	mkdir -p $(LATENCY)
	python3 scripts/bench_selftest.py --bench chipbuf --patch $(LATENCY_PATCH) --run test=chipbuf \
	  --out $(LATENCY)/chipbuf >$(LATENCY)/chipbuf.log 2>&1; \
	  status=$$?; cat $(LATENCY)/chipbuf.log; \
	  test $$status -eq 1 && grep -q "BENCH FAIL .*main stream latency 5 to 5 cycles" $(LATENCY)/chipbuf.log
	python3 scripts/bench_selftest.py --patch $(LATENCY_PATCH) --run test=workload \
	  --out $(LATENCY)/top >$(LATENCY)/top.log 2>&1; \
	  status=$$?; cat $(LATENCY)/top.log; \
	  test $$status -eq 1 && grep -q "BENCH FAIL .*slice [0-3]: main read of chip [0-9]* was not at the delay-line head 4 cycles" \
	    $(LATENCY)/top.log
	@echo "latency self-test: both benches refused the late main stream"
