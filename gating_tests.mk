include tools/gating_tests.mk

GATING_DIR ?= build/gating
GATING_RUN := numerics
GATING_MUTANTS ?= $(sort $(wildcard tests/cases/gating_*.patch))

.PHONY: gating-mutants

# Mutants of the zero gating on the composite output, each applied to a copy of the RTL. Sign-off's own mutant
# draw has none there, so each must fail the numerics run, whose invalid slots fall under pulses.
gating-mutants: tests/cases/$(GATING_RUN)/stimulus.hex
	@rm -rf $(GATING_DIR)
	@mkdir -p $(GATING_DIR)
	@$(call gating_bench_sim,$(RTL),tb/cfr_tb.sv,$(GATING_RUN),$(GATING_DIR)/unchanged.log); \
	if ! grep -q "^BENCH PASS" $(GATING_DIR)/unchanged.log; then \
		echo "gating-mutants: FAIL (run $(GATING_RUN) does not pass on rtl/, see $(GATING_DIR)/unchanged.log)"; exit 1; \
	fi
	@caught=0; missed=""; \
	for mutant in $(GATING_MUTANTS); do \
		name=$$(basename $$mutant .patch); \
		copy=$(GATING_DIR)/$$name; \
		mkdir -p $$copy; \
		cp -r rtl $$copy/; \
		if ! patch -s -d $$copy -p1 < $$mutant; then \
			echo "$$name: the patch does not apply to rtl/"; missed="$$missed $$name"; continue; \
		fi; \
		$(call gating_bench_sim,$(RTL:rtl/%=$$copy/rtl/%),tb/cfr_tb.sv,$(GATING_RUN),$$copy/run.log); \
		result=$$(grep -h "^BENCH " $$copy/run.log); \
		case "$$result" in \
			"BENCH FAIL"*) echo "$$name: caught, $${result#BENCH FAIL }"; caught=$$((caught + 1));; \
			"BENCH PASS") echo "$$name: survived run $(GATING_RUN)"; missed="$$missed $$name";; \
			*) echo "$$name: the run did not finish, see $$copy/run.log"; missed="$$missed $$name";; \
		esac; \
	done; \
	if [ -z "$(strip $(GATING_MUTANTS))" ]; then \
		echo "gating-mutants: FAIL (no mutant found in tests/cases)"; exit 1; \
	elif [ -n "$$missed" ]; then \
		echo "gating-mutants: FAIL ($$caught caught, not caught:$$missed)"; exit 1; \
	else \
		echo "gating-mutants: PASS ($$caught of $(words $(GATING_MUTANTS)) mutants of the gating fail run $(GATING_RUN))"; \
	fi
