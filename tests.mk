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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function

# sign-off's layout and timing checks on the routed design: illegal macros, unconnected supplies, unrouted
# nets, router violations, unconstrained endpoints, constraints that match nothing and negative slack
layout-signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,parasitics,slack,constrained,exceptions,sdc,clocks,electrical -j 6 --out build/signoff_layout

# The layout from a clean checkout to GDS, the project's own checks on it, and then the whole sign-off, one run at
# a time (SIGNOFF_FLAGS=--record adds the run's rows to runs/signoff.csv).
signoff: final
	$(MAKE) --no-print-directory equiv scan-shift reset-x check-final spare-map feed-points-current clock-insertion gds-layers \
		gating-mutants compare-release gate-open views chip-views
	@mkdir -p build/signoff
	@signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) > build/signoff/cfr125.log 2>&1; status=$$?; \
	cat build/signoff/cfr125.log; exit $$status
