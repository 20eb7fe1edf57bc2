# Test steps that scripts/run_tests.sh runs in CI, beside the flow's own targets.

PYTHON ?= python3
# the project's own checks read the last layout of the flow
LAYOUT_DEF ?= $(FLOW_DIR)/final.def

BENCH_RUNS := workload reset sequencing packets numerics generators detection overrun

.PHONY: signoff test model-test model-test-fails cases-current function layout-signoff

test:
	scripts/run_tests.sh

# hand-computed values of the model, and the same test on a wrong value
model-test:
	$(PYTHON) model/test_model.py

model-test-fails:
	! CFR_MODEL_VALUES=tests/cases/model_values_wrong.txt $(PYTHON) model/test_model.py
	@echo "the model test fails on tests/cases/model_values_wrong.txt, as it must"

# the committed bench cases are what the model writes now
cases-current:
	rm -rf build/cases
	CFR_CASES_DIR=build/cases $(PYTHON) model/make_cases.py
	for run in $(BENCH_RUNS); do diff -r -q tests/cases/$$run build/cases/$$run || exit 1; done

# sign-off's function checks on the RTL and the bench
function:
	signoff run signoff/cfr.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function

# sign-off's layout and timing checks on the routed design: illegal macros, unconnected supplies, unrouted
# nets, router violations, unconstrained endpoints, constraints that match nothing and negative slack
layout-signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run signoff/cfr.toml --only placement,macros,grid,routing,antenna,parasitics,slack,constrained,exceptions,sdc,clocks,electrical -j 6 --out build/signoff_layout

# Both layouts from a clean checkout to GDS, release 1.0's and the release 1.1 change made on it, the project's
# own checks on each, and the whole sign-off of both configurations side by side
# (SIGNOFF_FLAGS=--record adds the runs' rows to runs/signoff.csv).
signoff: final
	$(MAKE) --no-print-directory equiv scan-shift reset-x check-final feed-points-current clock-insertion gds-layers views chip-views
	$(MAKE) --no-print-directory eco-checks eco-reset-x-fails eco-bench-fails eco-gating-mutants eco-views eco-chip-views eco-picture
	@mkdir -p build/signoff
	@signoff run signoff/cfr.toml -j 6 $(SIGNOFF_FLAGS) > build/signoff/cfr.log 2>&1 & release=$$!; \
	signoff run signoff/cfr_eco.toml -j 6 $(SIGNOFF_FLAGS) > build/signoff/cfr_eco.log 2>&1 & change=$$!; \
	wait $$release; release_status=$$?; wait $$change; change_status=$$?; \
	cat build/signoff/cfr.log build/signoff/cfr_eco.log; \
	[ $$release_status = 0 ] && [ $$change_status = 0 ]
