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

# Where the top's abstract of the slice comes from: 3_place until the slice is routed
SLICE_ABSTRACT_SOURCE ?= 3_place

.PHONY: all tech synth-slice floorplan-slice place-slice abstract-slice synth-top floorplan-top place-top \
  check-memories check-memories-selftest check-slice-flow check-top-flow check-floorplan check-floorplan-selftest \
  signoff-early lint ci clean FORCE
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
	@$(call print_settings,$(call stage_block,$*),$(SETTINGS_$(lastword $(subst ., ,$*)))) | \
	  python3 scripts/stamp.py $@ - $(INPUTS_$*)

SETTINGS_synth = VERILOG_FILES SDC_FILE LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
  SYNTH_MINIMUM_KEEP_SIZE SYNTH_KEEP_MODULES SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE
SETTINGS_floorplan = DIE_AREA CORE_AREA ADDITIONAL_LEFS CORNERS SLOW_LIB_FILES FAST_LIB_FILES REMOVE_ABC_BUFFERS \
  POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL MACRO_PLACE_HALO TAPCELL_TCL PDN_TCL MAKE_TRACKS FASTROUTE_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN TIE_SEPARATION
SETTINGS_place = PLACE_DENSITY PLACE_PINS_ARGS PRE_IO_PLACEMENT_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL SCAN_CHAINS POST_DETAIL_PLACE_TCL IO_PLACER_H IO_PLACER_V GPL_TIMING_DRIVEN \
  GPL_ROUTABILITY_DRIVEN CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT DONT_BUFFER_PORTS \
  TNS_END_PERCENT SETUP_SLACK_MARGIN
SETTINGS_abstract = CORNERS TYP_LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES

INPUTS_mps_slice.synth = $(SLICE_FILES) designs/mps_slice.json constraints/mps_slice.sdc $(KIT)
INPUTS_mps_slice.floorplan = $(call RESULTS,mps_slice)/1_2_yosys.v constraints/mps_slice.sdc \
  $(COMMON_TCL) flow/mps_slice/setup.tcl flow/mps_slice/floorplan.tcl flow/mps_slice/pdn.tcl
INPUTS_mps_slice.place = $(call RESULTS,mps_slice)/2_floorplan.odb $(call RESULTS,mps_slice)/2_floorplan.sdc flow/mps_slice/setup.tcl flow/mps_slice/pins.tcl \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl
INPUTS_mps_slice.abstract = $(call RESULTS,mps_slice)/$(SLICE_ABSTRACT_SOURCE).odb \
  $(call RESULTS,mps_slice)/$(SLICE_ABSTRACT_SOURCE).sdc SOURCE=$(SLICE_ABSTRACT_SOURCE)
INPUTS_mps_top.synth = $(TOP_FILES) designs/mps_top.json constraints/mps_top.sdc $(KIT) $(STAMPS)/mps_slice.abstract.hash
INPUTS_mps_top.floorplan = $(call RESULTS,mps_top)/1_2_yosys.v constraints/mps_top.sdc \
  $(COMMON_TCL) flow/mps_top/setup.tcl flow/mps_top/floorplan.tcl flow/mps_top/pdn.tcl
INPUTS_mps_top.place = $(call RESULTS,mps_top)/2_floorplan.odb $(call RESULTS,mps_top)/2_floorplan.sdc flow/mps_top/setup.tcl flow/mps_top/pins.tcl \
  flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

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
endef
$(eval $(call block_stages,mps_slice))
$(eval $(call block_stages,mps_top))
$(STAMPS)/mps_slice.synth.done $(STAMPS)/mps_top.synth.done: | $(REPORTS)/mps_slice $(REPORTS)/mps_top
$(REPORTS)/%:
	mkdir -p $@

synth-slice: $(STAMPS)/mps_slice.synth.done
floorplan-slice: $(STAMPS)/mps_slice.floorplan.done
place-slice: $(STAMPS)/mps_slice.place.done

# Abstract of the slice, one corner a session: with several corners loaded the
# fast view would get the slow corner's clock-to-output.
$(STAMPS)/mps_slice.abstract.hash: $(STAMPS)/mps_slice.place.done
$(STAMPS)/mps_slice.abstract.done: $(STAMPS)/mps_slice.abstract.hash
	for corner in slow typ fast; do \
	  $(call ORFS,mps_slice) ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	touch $@
abstract-slice: $(STAMPS)/mps_slice.abstract.done

$(STAMPS)/mps_top.synth.hash: $(STAMPS)/mps_slice.abstract.done
synth-top: $(STAMPS)/mps_top.synth.done
floorplan-top: $(STAMPS)/mps_top.floorplan.done
place-top: $(STAMPS)/mps_top.place.done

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

# Timing ECO on a routed block, with sign-off's parasitics:
# make eco-slice ECO_SPEF_SLOW=... ECO_SPEF_FAST=...
eco-%:
	$(call ORFS,mps_$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_DB=$(CURDIR)/$(call RESULTS,mps_$*)/6_final.odb ECO_SDC=$(CURDIR)/constraints/mps_$*.sdc \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  ECO_OUT=$(CURDIR)/$(call RESULTS,mps_$*)/6_1_eco.odb

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS)
