# Continuous integration and sign-off targets

.PHONY: ci ci-model ci-function ci-early ci-own signoff own-final model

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

# Build to GDS, then run every sign-off group and the own checks on the final layout. Both
# run even when the other fails, and the target fails if either does.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) finish spef views-handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-final || status=1; \
	exit $$status

own-final: $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final_slow.spef
	scripts/own_final.sh $(FLOW_OUT)
