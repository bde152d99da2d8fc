# Sumbawa-DBE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk
SETTING_NAMES := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *=.*/\1/p' flow/settings.mk)

THREADS ?= 6
FLOW_OUT ?= build/flow
SDC_FILE ?= constraints/func.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

REPORTS = $(FLOW_OUT)/reports
LOGS = $(FLOW_OUT)/logs
VIEWS = $(FLOW_OUT)/views
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib)
SRAM_RUN_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro).lef)
SRAM_RUN_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS)/$(macro)_TT_1p8V_25C.lib)
KIT_VIEWS = $(TECH_LEF) $(CELL_LEF) $(WIRE_RC_TCL) $(SLOW_LIB) $(FAST_LIB)

# The mode's SDC sources its neighbours, so all of them count as its content.
SDC_INPUTS = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard $(dir $(SDC_FILE))*.sdc))

export $(SETTING_NAMES) THREADS FLOW_OUT SDC_FILE RTL_FILES SRAM_LIBS SRAM_RUN_LEFS SRAM_RUN_LIBS
export TMPDIR = /tmp

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Quote each setting as NAME=value for the stage hash.
settings = $(foreach name,$(1),'$(name)=$($(name))')

# Run a stage tool, keep its log and record its run time.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "[$(1)] started at $$(date +%T)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; \
	seconds=$$(( $$(date +%s) - start )); \
	touch $(REPORTS)/runtime.txt; \
	sed -i '/^$(1) /d' $(REPORTS)/runtime.txt; \
	echo "$(1) $$seconds" >> $(REPORTS)/runtime.txt; \
	echo "[$(1)] finished in $$seconds s"
endef

.PHONY: all synth views floorplan scan_replace pdn global_place scan_stitch detail_place \
	place timing ci-flow ci-checks check-floorplan clean FORCE

all: place

synth: $(FLOW_OUT)/1_synth.v
views: $(SRAM_RUN_LEFS) $(SRAM_RUN_LIBS)
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
scan_replace: $(FLOW_OUT)/2_2_scan_replace.odb
pdn: $(FLOW_OUT)/3_pdn.odb
global_place: $(FLOW_OUT)/4_1_global_place.odb
scan_stitch: $(FLOW_OUT)/4_2_scan_stitch.odb
detail_place: $(FLOW_OUT)/4_3_detail_place.odb
timing: $(REPORTS)/timing_place.txt
place: detail_place timing

# run-time SRAM views
$(VIEWS)/views.hash: FORCE
	@scripts/stage_hash.sh $@ scripts/prepare_views.sh \
		$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(SRAM_LIBS) \
		-- $(call settings,SRAM_MACROS)

$(SRAM_RUN_LEFS) $(SRAM_RUN_LIBS) &: $(VIEWS)/views.hash
	scripts/prepare_views.sh $(SRAM_DIR) $(VIEWS) $(SRAM_MACROS)

# synthesis
SYNTH_SETTINGS = DESIGN TAPS DONT_USE_CELLS SYNTH_DONT_USE SYNTH_ABC_DELAY_PS SYNTH_LCU_MAP

$(FLOW_OUT)/1_synth.hash: FORCE
	@scripts/stage_hash.sh $@ $(RTL_FILES) flow/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) \
		-- $(call settings,$(SYNTH_SETTINGS))

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/1_synth.hash
	$(call run,1_synth,yosys -c flow/synth.tcl)

# floorplan, macros, pins and taps
FLOORPLAN_SETTINGS = DESIGN CORE_UTILIZATION CORE_ASPECT DIE_MARGIN MACRO_CHANNEL \
	MACRO_TOP_PITCH MACRO_TOP_OFFSET MACRO_TOP_TOLERANCE MACRO_TOP_SEARCH_ROWS SOUTH_STRIP_MIN ROW_HALO TAP_CELL \
	TAP_DISTANCE SOUTH_PIN_LAYER WEST_PIN_LAYER PIN_PITCH SOUTH_GROUP_CENTRES WEST_PIN_START \
	DONT_TOUCH_CELLS DONT_USE_CELLS MACRO_PLAN MACRO_SPARE_COLUMNS MACRO_ROW_CHANNEL MIDDLE_ROW_ORIENT PIN_EDGE_BLOCKAGE

$(FLOW_OUT)/2_1_floorplan.hash: $(FLOW_OUT)/1_synth.v $(SRAM_RUN_LEFS) $(SRAM_RUN_LIBS) FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/1_synth.v $(SRAM_RUN_LEFS) $(SRAM_RUN_LIBS) \
		flow/common.tcl flow/floorplan.tcl flow/pins.tcl $(KIT_VIEWS) \
		-- $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/2_1_floorplan.hash
	$(call run,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)

# scan flops in place of plain ones
SCAN_SETTINGS = SCAN_EXCLUDE

$(FLOW_OUT)/2_2_scan_replace.hash: $(FLOW_OUT)/2_1_floorplan.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/2_1_floorplan.odb flow/common.tcl \
		flow/scan_insert.tcl -- $(call settings,$(SCAN_SETTINGS))

$(FLOW_OUT)/2_2_scan_replace.odb: $(FLOW_OUT)/2_2_scan_replace.hash
	$(call run,2_2_scan_replace,$(OPENROAD) flow/scan_insert.tcl)

# power grid
PDN_SETTINGS = PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH

$(FLOW_OUT)/3_pdn.hash: $(FLOW_OUT)/2_2_scan_replace.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/2_2_scan_replace.odb flow/common.tcl flow/pdn.tcl \
		-- $(call settings,$(PDN_SETTINGS))

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/3_pdn.hash
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

# global placement
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_TIMING_OVERFLOWS GPL_TIMING_NETS_PERCENT PIN_REGISTERS PIN_REGISTER_OFFSET PIN_EDGE_BLOCKAGE \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

$(FLOW_OUT)/4_1_global_place.hash: $(FLOW_OUT)/3_pdn.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/3_pdn.odb $(SDC_INPUTS) flow/common.tcl \
		flow/global_place.tcl -- $(call settings,$(GLOBAL_PLACE_SETTINGS))

$(FLOW_OUT)/4_1_global_place.odb: $(FLOW_OUT)/4_1_global_place.hash
	$(call run,4_1_global_place,$(OPENROAD) flow/global_place.tcl)

# scan chains stitched by location
STITCH_SETTINGS = SCAN_CHAINS SCAN_DOMAINS SCAN_BAND SCAN_ORDER SYNC_FIRST_STAGE LOCKUP_CELL SCAN_OUT_BUFFER

$(FLOW_OUT)/4_2_scan_stitch.hash: $(FLOW_OUT)/4_1_global_place.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/4_1_global_place.odb flow/common.tcl \
		flow/scan_stitch.tcl scripts/scan_order.py -- $(call settings,$(STITCH_SETTINGS))

$(FLOW_OUT)/4_2_scan_stitch.odb: $(FLOW_OUT)/4_2_scan_stitch.hash
	$(call run,4_2_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

# design repair and detailed placement
DETAIL_PLACE_SETTINGS = DONT_USE_CELLS PORT_BUFFER MIN_ROUTING_LAYER MAX_ROUTING_LAYER

$(FLOW_OUT)/4_3_detail_place.hash: $(FLOW_OUT)/4_2_scan_stitch.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/4_2_scan_stitch.odb $(SDC_INPUTS) flow/common.tcl \
		flow/detail_place.tcl -- $(call settings,$(DETAIL_PLACE_SETTINGS))

$(FLOW_OUT)/4_3_detail_place.odb: $(FLOW_OUT)/4_3_detail_place.hash
	$(call run,4_3_detail_place,$(OPENROAD) flow/detail_place.tcl)

# slow-corner timing after placement
$(FLOW_OUT)/timing_place.hash: $(FLOW_OUT)/4_3_detail_place.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/4_3_detail_place.odb $(SDC_INPUTS) flow/common.tcl \
		flow/report_timing.tcl

$(REPORTS)/timing_place.txt: $(FLOW_OUT)/timing_place.hash
	$(call run,timing_place,STAGE_DB=$(FLOW_OUT)/4_3_detail_place.odb $(OPENROAD) flow/report_timing.tcl)

# clock tree with the designed trunk, then repair with propagated clocks
.PHONY: cts clock-report

cts: $(FLOW_OUT)/5_cts.odb

$(FLOW_OUT)/5_cts.hash: $(FLOW_OUT)/4_3_detail_place.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/4_3_detail_place.odb $(SRAM_RUN_LIBS) $(SDC_INPUTS) \
		flow/common.tcl flow/routing.tcl flow/cts.tcl flow/clock_balance.tcl flow/hold_mode.tcl \
		-- $(call settings,DONT_USE_CELLS HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_BUFFERS)

# the tree and functional repair, then hold in each test mode, one session a mode
$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/5_cts.hash
	$(call run,5_cts,$(OPENROAD) flow/cts.tcl)
	$(call run,5_2_hold_shift,HOLD_MODE=shift HOLD_INPUT=5_1_cts HOLD_OUTPUT=5_2_hold_shift \
		HOLD_PARASITICS=placement SDC_FILE=$(dir $(SDC_FILE))shift.sdc $(OPENROAD) flow/hold_mode.tcl)
	$(call run,5_3_hold_capture,HOLD_MODE=capture HOLD_INPUT=5_2_hold_shift HOLD_OUTPUT=5_cts \
		HOLD_PARASITICS=placement SDC_FILE=$(dir $(SDC_FILE))capture.sdc $(OPENROAD) flow/hold_mode.tcl)

# insertion delay, skew and capture against functional, in every mode
clock-report: $(FLOW_OUT)/5_cts.odb
	CLOCK_DB=$(FLOW_OUT)/5_cts.odb $(OPENROAD) scripts/clock_report.tcl | tee $(REPORTS)/clock_report.txt

# Estimate the workload power of a placed database, with the activity that a workload
# simulation of the same netlist gave.
.PHONY: placement-power
placement-power:
	ODB=$(ODB) ACTIVITY=$(ACTIVITY) POWER_OUT=$(POWER_OUT) $(OPENROAD) scripts/placement_power.tcl

# Setup slack of the SRAM reads and of the macro clock gates' enables on the final layout
.PHONY: macro-read-slack
macro-read-slack:
	READ_DB=$(FLOW_OUT)/6_final.odb READ_SPEF=$(FLOW_OUT)/6_final_slow.spef $(OPENROAD) \
		scripts/macro_read_slack.tcl | tee $(REPORTS)/macro_read_slack.txt

# routing and finishing targets
.PHONY: global_route detail_route route eco finish spef views-handoff

global_route: $(FLOW_OUT)/6_1_global_route.odb
detail_route: $(FLOW_OUT)/6_2_detail_route.odb
route: detail_route
eco: $(FLOW_OUT)/6_3_eco.odb
finish: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds

# global route, timing repair and antennas
GLOBAL_ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS MACRO_INPUT_REACH \
	MACRO_INPUT_BUFFER ROUTE_DESIGN_MARGIN ROUTE_SPLIT_LENGTH ROUTE_MAX_WIRE_LENGTH HOLD_MARGIN \
	ROUTE_RECOVER_POWER ROUTE_RECOVER_MARGIN ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN

$(FLOW_OUT)/6_1_global_route.hash: $(FLOW_OUT)/5_cts.odb $(SRAM_RUN_LEFS) FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/5_cts.odb $(SRAM_RUN_LEFS) $(SDC_INPUTS) \
		flow/common.tcl flow/routing.tcl flow/clock_balance.tcl flow/clock_rebalance.tcl \
		flow/global_route.tcl flow/hold_mode.tcl $(RCX_RULES) -- $(call settings,$(GLOBAL_ROUTE_SETTINGS))

# the clock taps balanced on a first global route, then the functional repairs on a second,
# and hold in each test mode, one session a mode
$(FLOW_OUT)/6_1_global_route.odb: $(FLOW_OUT)/6_1_global_route.hash
	$(call run,6_0_clock_rebalance,$(OPENROAD) flow/clock_rebalance.tcl)
	$(call run,6_1_global_route,$(OPENROAD) flow/global_route.tcl)
	$(call run,6_1_hold_shift,HOLD_MODE=shift HOLD_INPUT=6_1_1_route_func HOLD_OUTPUT=6_1_2_route_shift \
		HOLD_PARASITICS=global_routing SDC_FILE=$(dir $(SDC_FILE))shift.sdc $(OPENROAD) flow/hold_mode.tcl)
	$(call run,6_1_hold_capture,HOLD_MODE=capture HOLD_INPUT=6_1_2_route_shift \
		HOLD_OUTPUT=6_1_global_route HOLD_PARASITICS=global_routing \
		SDC_FILE=$(dir $(SDC_FILE))capture.sdc $(OPENROAD) flow/hold_mode.tcl)

# detailed route
$(FLOW_OUT)/6_2_detail_route.hash: $(FLOW_OUT)/6_1_global_route.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_1_global_route.odb flow/common.tcl flow/routing.tcl \
		flow/detail_route.tcl -- $(call settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_ROUNDS \
		EXTRA_ROUTE_PASSES)

$(FLOW_OUT)/6_2_detail_route.odb: $(FLOW_OUT)/6_2_detail_route.hash
	$(call run,6_2_detail_route,$(OPENROAD) flow/detail_route.tcl)

# timing and design-rule ECO on the extracted parasitics of the routed database
ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_ROUNDS EXTRA_ROUTE_PASSES ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
	ECO_DESIGN_MARGIN ECO_FILL_WINDOW ECO_ROUTE_ITERATIONS CLOCK_TRIM_SKEW

$(FLOW_OUT)/6_3_eco.hash: $(FLOW_OUT)/6_2_detail_route_slow.spef $(FLOW_OUT)/6_2_detail_route_fast.spef FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_2_detail_route.odb $(FLOW_OUT)/6_2_detail_route_slow.spef \
		$(FLOW_OUT)/6_2_detail_route_fast.spef $(SDC_INPUTS) flow/common.tcl flow/routing.tcl \
		flow/eco.tcl flow/clock_balance.tcl flow/clock_trim.tcl flow/eco_route.tcl scripts/eco_stage.sh \
		-- $(call settings,$(ECO_SETTINGS))

$(FLOW_OUT)/6_3_eco.odb: $(FLOW_OUT)/6_3_eco.hash
	$(call run,6_3_eco,OPENROAD="$(OPENROAD)" scripts/eco_stage.sh)

# fill, final database, DEF and netlist
$(FLOW_OUT)/6_final.hash: $(FLOW_OUT)/6_3_eco.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_3_eco.odb flow/common.tcl flow/finish.tcl

$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v &: $(FLOW_OUT)/6_final.hash
	$(call run,6_final,$(OPENROAD) flow/finish.tcl)

# parasitics at the slow and fast corners, one session each
RCX_RULES = $(foreach rules,max min,$(RCX_RULE_DIR)/rules.openrcx.sky130A.$(rules).calibre)

define extract_rules
$(FLOW_OUT)/$(1)_spef.hash: $(FLOW_OUT)/$(1).odb FORCE
	@scripts/stage_hash.sh $$@ $(FLOW_OUT)/$(1).odb flow/common.tcl flow/extract.tcl $(RCX_RULES)

$(FLOW_OUT)/$(1)_slow.spef $(FLOW_OUT)/$(1)_fast.spef &: $(FLOW_OUT)/$(1)_spef.hash
	$$(call run,$(1)_spef_slow,EXTRACT_STAGE=$(1) EXTRACT_CORNER=slow $(OPENROAD) flow/extract.tcl)
	$$(call run,$(1)_spef_fast,EXTRACT_STAGE=$(1) EXTRACT_CORNER=fast $(OPENROAD) flow/extract.tcl)
endef
$(eval $(call extract_rules,6_2_detail_route))
$(eval $(call extract_rules,6_final))

spef: $(FLOW_OUT)/6_final_slow.spef $(FLOW_OUT)/6_final_fast.spef

# Hand-off views: the layout, netlist and parasitics, a timing model and the constraints of
# each mode at each corner, the abstract and the pin table, read back at the end.
VIEW_MODES = func shift capture
VIEW_CORNERS = slow fast
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDC_DIR = $(dir $(SDC_FILE))
VIEW_SDCS = $(VIEW_MODELS:.lib=.sdc)
VIEW_PINS = $(VIEWS)/$(DESIGN)_pins.csv

export VIEW_MODES VIEW_CORNERS

views-handoff: $(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final_slow.spef \
		$(FLOW_OUT)/6_final_fast.spef $(VIEW_MODELS) $(VIEWS)/$(DESIGN).lef $(VIEW_SDCS) $(VIEW_PINS)
	$(call run,views_check,VIEW_STEP=check $(OPENROAD) flow/views.tcl)
	$(call run,views_sdc_check,scripts/check_handoff_sdc.py)

# timing model of one mode at one corner, each in a session of its own
VIEW_MODEL_ENV = VIEW_STEP=model VIEW_MODE=$(1) VIEW_CORNER=$(2) SDC_FILE=$(VIEW_SDC_DIR)$(1).sdc

define view_model
$(FLOW_OUT)/views_$(1)_$(2).hash: $(FLOW_OUT)/6_final_$(2).spef FORCE
	@scripts/stage_hash.sh $$@ $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_$(2).spef $(SDC_INPUTS) \
		flow/common.tcl flow/views.tcl

$(VIEWS)/$(DESIGN)_$(1)_$(2).lib: $(FLOW_OUT)/views_$(1)_$(2).hash
	$$(call run,views_$(1)_$(2),$(VIEW_MODEL_ENV) $(OPENROAD) flow/views.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# abstract
$(FLOW_OUT)/views_abstract.hash: $(FLOW_OUT)/6_final.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_final.odb flow/common.tcl flow/views.tcl

$(VIEWS)/$(DESIGN).lef: $(FLOW_OUT)/views_abstract.hash
	$(call run,views_abstract,VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)

# Constraints of one mode at one corner, with the port budgets counted from the mean clock
# arrival that the sign-off helper measures on the final layout at that corner
SIGNOFF_SDC = /opt/signoff/sdc.tcl

define view_sdc
$(FLOW_OUT)/views_sdc_$(1)_$(2).hash: $(FLOW_OUT)/6_final_$(2).spef FORCE
	@scripts/stage_hash.sh $$@ $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_$(2).spef $(SDC_INPUTS) \
		$(SIGNOFF_SDC) flow/common.tcl scripts/handoff_sdc.tcl

$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(FLOW_OUT)/views_sdc_$(1)_$(2).hash
	$$(call run,views_sdc_$(1)_$(2),HANDOFF_STEP=write HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		$(OPENROAD) scripts/handoff_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

# The check of the constraints must fail on an edited copy. It names no built file as a
# prerequisite, so that it never starts the flow.
.PHONY: views-sdc-faults
views-sdc-faults:
	tests/cases/handoff_sdc/run.sh $(VIEWS)/$(DESIGN)_func_fast.sdc

# pin table
$(FLOW_OUT)/views_pins.hash: $(FLOW_OUT)/6_final.odb FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_final.odb $(SDC_INPUTS) flow/common.tcl \
		scripts/pin_table.tcl -- $(call settings,VIEW_MODES)

$(VIEW_PINS): $(FLOW_OUT)/views_pins.hash
	$(call run,views_pins,$(OPENROAD) scripts/pin_table.tcl)

# GDS from the DEF with the kit's cell and SRAM layouts
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(FLOW_OUT)/6_gds.hash: $(FLOW_OUT)/6_final.def FORCE
	@scripts/stage_hash.sh $@ $(FLOW_OUT)/6_final.def scripts/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt \
		$(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEFS) $(CELL_GDS) $(SRAM_GDS)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_gds.hash
	$(call run,6_gds,klayout -b -r scripts/stream_gds.py -rd design=$(DESIGN) \
		-rd def_file=$(FLOW_OUT)/6_final.def -rd output=$@ \
		-rd lyt=$(PLATFORM_DIR)/sky130hd.lyt -rd work=$(FLOW_OUT)/gds \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_RUN_LEFS)" -rd gds="$(CELL_GDS) $(SRAM_GDS)")

# CI: synthesis through stitched global placement, then the checks
ci-flow: scan_stitch
	$(MAKE) ci-checks check-floorplan

ci-checks:
	$(call run,ci_checks,$(OPENROAD) flow/ci_checks.tcl)

CHECK_DB ?= $(FLOW_OUT)/4_2_scan_stitch.odb

check-floorplan:
	$(call run,check_floorplan,CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl)

clean:
	rm -rf $(FLOW_OUT)

FORCE:

include ci.mk
