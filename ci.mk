# Continuous integration and sign-off targets

.PHONY: ci ci-model ci-function ci-early ci-own signoff signoff-run own-final model sdf own-occ-sim \
	own-occ-timed-slow own-occ-timed-fast own-xcheck-sim own-scan-sim own-clock-report own-floorplan \
	own-layout-figures own-aclk-window

SIGNOFF_CONFIG = signoff/sumbawa_dbe.toml
CI_OUT = build/ci

# Run the function checks beside the flow, since neither waits for the other.
ci:
	@mkdir -p $(CI_OUT)
	@echo "ci: model tests, function checks and flow through placement"
	$(MAKE) ci-model
	$(MAKE) -j 2 ci-function ci-flow
	$(MAKE) ci-early ci-own
	@echo "ci: all checks passed"

ci-model:
	python3 -m pytest -q model

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/4_2_scan_stitch.odb

ci-own:
	scripts/occ_sim.sh rtl 4 10
	scripts/xcheck_sim.sh rtl
	scripts/reset_sync_sim.sh
	scripts/sample_config_sim.sh

# Build to GDS, then run every sign-off group and the own checks on the final layout side by
# side. Both run to the end even when the other fails, and the target fails if either does.
# signoff refuses --record together with --release: record in one run, commit the record,
# then release in another.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) finish spef views-handoff
	$(MAKE) -k -j 2 signoff-run own-final

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Own checks on the final layout, each on the built files as they stand. None names a
# built file as a prerequisite, so that no own target ever starts the flow, and each fails
# on a missing file. A failed delay file is deleted, so no stale one is simulated.
OWN_THREADS ?= 2
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads $(OWN_THREADS)

own-final:
	status=0; \
	$(MAKE) sdf || status=1; \
	scripts/own_final.sh $(FLOW_OUT) || status=1; \
	exit $$status

own-occ-sim:
	scripts/occ_sim.sh $(FLOW_OUT)/6_final.v 8 20

own-occ-timed-slow own-occ-timed-fast: own-occ-timed-%: $(FLOW_OUT)/6_final_%.sdf
	scripts/occ_sim.sh $(FLOW_OUT)/6_final.v 8 20 $(FLOW_OUT)/6_final_$*.sdf

own-xcheck-sim:
	scripts/xcheck_sim.sh $(FLOW_OUT)/6_final.v

own-scan-sim:
	scripts/scan_sim.sh $(FLOW_OUT)/6_final.odb $(REPORTS)/scan_chains.txt

own-clock-report:
	CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_SPEF=$(FLOW_OUT)/6_final_slow.spef \
		CLOCK_SPEF_FAST=$(FLOW_OUT)/6_final_fast.spef \
		$(OWN_OPENROAD) scripts/clock_report.tcl

own-floorplan:
	CHECK_DB=$(FLOW_OUT)/4_2_scan_stitch.odb $(OWN_OPENROAD) scripts/check_floorplan.tcl

own-layout-figures:
	FIGURES_DB=$(FLOW_OUT)/6_final.odb FIGURES_OUT=$(REPORTS)/layout_figures.txt \
		$(OWN_OPENROAD) scripts/layout_figures.tcl

# phase window of aclk against clk_samp in func, one corner a session
WINDOW_SDC ?= $(SDC_FILE)

own-aclk-window:
	WINDOW_SDC=$(WINDOW_SDC) WINDOW_OUT=$(REPORTS)/aclk_window.txt WINDOW_THREADS=$(OWN_THREADS) \
		$(OWN_OPENROAD) scripts/aclk_window.tcl

# delay files of the final layout, one corner a session
define sdf_rules
$(FLOW_OUT)/6_final_sdf_$(1).hash: FORCE
	@scripts/stage_hash.sh $$@ $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final_$(1).spef \
		$(SRAM_RUN_LIBS) flow/common.tcl flow/write_sdf.tcl \
		$(if $(filter slow,$(1)),$(SLOW_LIB),$(FAST_LIB))

$(FLOW_OUT)/6_final_$(1).sdf $(FLOW_OUT)/6_final_$(1)_roots.txt &: $(FLOW_OUT)/6_final_sdf_$(1).hash
	$$(call run,6_final_sdf_$(1),SDF_CORNER=$(1) THREADS=$(OWN_THREADS) $(OWN_OPENROAD) flow/write_sdf.tcl)
endef
$(foreach corner,slow fast,$(eval $(call sdf_rules,$(corner))))

sdf: $(FLOW_OUT)/6_final_slow.sdf $(FLOW_OUT)/6_final_fast.sdf
