include tools/eco_tests.mk

ECO_DIR ?= build/eco
ECO_SOURCE ?= $(ECO_DIR)/source
ECO_TESTS_DIR ?= build/eco_bench
ECO_BENCH := $(ECO_SOURCE)/tb/cfr_tb.sv

# the run whose gaps in cin_tvalid fall inside cancellation pulses
ECO_BENCH_RUN := numerics

.PHONY: eco-bench-fails eco-gating-mutants

# release 1.0's RTL must fail the release 1.1 bench on its zero-data check
ECO_FAILS_RTL ?= $(RTL)

eco-bench-fails: $(ECO_DIR)/cases/written
	@mkdir -p $(ECO_TESTS_DIR)
	@$(call eco_bench_sim,$(ECO_FAILS_RTL),$(ECO_BENCH),$(ECO_BENCH_RUN),$(ECO_TESTS_DIR)/bench_fails.log); \
	result=$$(grep -h "^BENCH " $(ECO_TESTS_DIR)/bench_fails.log); \
	if echo "$$result" | grep -q "^BENCH FAIL .* first at edge [0-9]*: cout_tdata [0-9a-f]* with cout_tvalid low"; then \
		echo "eco-bench-fails: PASS (the RTL in $(sort $(dir $(ECO_FAILS_RTL))) fails run $(ECO_BENCH_RUN): $${result#BENCH FAIL })"; \
	else \
		grep -h "^ERROR\|rror" $(ECO_TESTS_DIR)/bench_fails.log | head -10; \
		echo "eco-bench-fails: FAIL (no zero-data failure on the RTL in $(sort $(dir $(ECO_FAILS_RTL))), see $(ECO_TESTS_DIR)/bench_fails.log)"; exit 1; \
	fi

# mutants of the output gating, each applied to a copy of the patched RTL
ECO_MUTANTS ?= $(sort $(wildcard tests/cases/eco_gating_*.patch))
ECO_MUTANT_DIR := $(ECO_TESTS_DIR)/mutants

eco-gating-mutants: $(ECO_DIR)/cases/written
	@rm -rf $(ECO_MUTANT_DIR)
	@mkdir -p $(ECO_MUTANT_DIR)
	@$(call eco_bench_sim,$(addprefix $(ECO_SOURCE)/,$(RTL)),$(ECO_BENCH),$(ECO_BENCH_RUN),$(ECO_MUTANT_DIR)/unchanged.log); \
	if ! grep -q "^BENCH PASS" $(ECO_MUTANT_DIR)/unchanged.log; then \
		echo "eco-gating-mutants: FAIL (run $(ECO_BENCH_RUN) does not pass on $(ECO_SOURCE)/rtl, see $(ECO_MUTANT_DIR)/unchanged.log)"; exit 1; \
	fi
	@caught=0; missed=""; \
	for mutant in $(ECO_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(ECO_MUTANT_DIR)/$$name; \
		mkdir -p $$copy; \
		cp -r $(ECO_SOURCE)/rtl $$copy/; \
		if ! patch -s -d $$copy -p1 < $$mutant; then \
			echo "$$name: the patch does not apply to $(ECO_SOURCE)/rtl"; missed="$$missed $$name"; continue; \
		fi; \
		$(call eco_bench_sim,$(RTL:rtl/%=$$copy/rtl/%),$(ECO_BENCH),$(ECO_BENCH_RUN),$$copy/run.log); \
		result=$$(grep -h "^BENCH " $$copy/run.log); \
		case "$$result" in \
			"BENCH FAIL"*) echo "$$name: caught, $${result#BENCH FAIL }"; caught=$$((caught + 1));; \
			"BENCH PASS") echo "$$name: survived run $(ECO_BENCH_RUN)"; missed="$$missed $$name";; \
			*) echo "$$name: the run did not finish, see $$copy/run.log"; missed="$$missed $$name";; \
		esac; \
	done; \
	if [ -z "$(strip $(ECO_MUTANTS))" ]; then \
		echo "eco-gating-mutants: FAIL (no mutant found in tests/cases)"; exit 1; \
	elif [ -n "$$missed" ]; then \
		echo "eco-gating-mutants: FAIL ($$caught caught, not caught:$$missed)"; exit 1; \
	else \
		echo "eco-gating-mutants: PASS ($$caught of $(words $(ECO_MUTANTS)) mutants of the gating fail run $(ECO_BENCH_RUN))"; \
	fi
