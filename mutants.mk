SETTINGS_DIR ?= build/settings_mutants
SETTINGS_RUN := settings_pipe
SETTINGS_MUTANTS ?= tests/cases/mutant_settings_6.patch tests/cases/mutant_settings_21.patch
SETTINGS_UNCHANGED := tests/cases/mutant_settings_comment.patch
SETTINGS_SECONDS ?= 300

MAGNITUDE_DIR ?= build/magnitude_mutants
MAGNITUDE_RUN := magnitude
MAGNITUDE_MUTANTS ?= tests/cases/mutant_magnitude_bit5.patch
MAGNITUDE_UNCHANGED := tests/cases/mutant_magnitude_comment.patch

.PHONY: settings-mutants settings-mutants-fails magnitude-mutants magnitude-mutants-fails magnitude-case-fails

# $(call directed_check,name,run,folder,patches): each patch on its own copy of rtl/, which must fail the
# bench's directed run
define directed_check
caught=0; missed=""; \
for mutant in $(4); do \
	name=$$(basename $$mutant .patch); \
	copy=$(3)/$$name; \
	rm -rf $$copy; \
	mkdir -p $$copy; \
	cp -r rtl $$copy/; \
	if ! patch -s -d $$copy -p1 < $$mutant; then \
		echo "$$name: the patch does not apply to rtl/"; missed="$$missed $$name"; continue; \
	fi; \
	timeout $(SETTINGS_SECONDS) $(call gating_bench_sim,$(RTL:rtl/%=$$copy/rtl/%),tb/cfr_tb.sv,$(2),$$copy/run.log); \
	status=$$?; \
	result=$$(grep -h "^BENCH " $$copy/run.log); \
	if [ $$status -ne 0 ]; then \
		echo "$$name: the simulator ended with status $$status, see $$copy/run.log"; missed="$$missed $$name"; \
	elif echo "$$result" | grep -q "^BENCH FAIL [0-9]* errors, first at edge"; then \
		echo "$$name: caught, $${result#BENCH FAIL }"; caught=$$((caught + 1)); \
	elif [ "$$result" = "BENCH PASS" ]; then \
		echo "$$name: survived run $(2)"; missed="$$missed $$name"; \
	else \
		echo "$$name: the run did not finish, see $$copy/run.log"; missed="$$missed $$name"; \
	fi; \
done; \
if [ -z "$(strip $(4))" ]; then \
	echo "$(1): FAIL (no mutant named)"; exit 1; \
elif [ -n "$$missed" ]; then \
	echo "$(1): FAIL ($$caught caught, not caught:$$missed)"; exit 1; \
else \
	echo "$(1): PASS ($$caught of $(words $(4)) mutants fail run $(2))"; \
fi
endef

# Survivors of sign-off's mutant draw in the detector's gated settings pipes, each applied to a copy of the RTL.
# Random traffic against release 2.0 does not reach them, so each must fail the directed run settings_pipe, which
# places maxima at the margin's level and hold-off windows opened by samples taken while the pipe moves.
settings-mutants:
	@rm -rf $(SETTINGS_DIR)/case
	@$(PYTHON) scripts/settings_case.py --out $(SETTINGS_DIR)/case > /dev/null && \
		diff -r -q tests/cases/$(SETTINGS_RUN) $(SETTINGS_DIR)/case > /dev/null || \
		{ echo "settings-mutants: FAIL (tests/cases/$(SETTINGS_RUN) is not what scripts/settings_case.py writes now)"; \
		exit 1; }
	@mkdir -p $(SETTINGS_DIR)
	@timeout $(SETTINGS_SECONDS) $(call gating_bench_sim,$(RTL),tb/cfr_tb.sv,$(SETTINGS_RUN),$(SETTINGS_DIR)/unchanged.log); \
	if ! grep -q "^BENCH PASS" $(SETTINGS_DIR)/unchanged.log; then \
		echo "settings-mutants: FAIL (run $(SETTINGS_RUN) does not pass on rtl/, see $(SETTINGS_DIR)/unchanged.log)"; \
		exit 1; \
	fi
	@echo "rtl/: run $(SETTINGS_RUN) passes"
	@$(call directed_check,settings-mutants,$(SETTINGS_RUN),$(SETTINGS_DIR),$(SETTINGS_MUTANTS))

# The same check with a patch that only rewords a comment must fail, on that patch alone.
settings-mutants-fails:
	@rm -rf $(SETTINGS_DIR)/fails
	@mkdir -p $(SETTINGS_DIR)/fails
	@( $(call directed_check,settings-mutants,$(SETTINGS_RUN),$(SETTINGS_DIR)/fails,$(SETTINGS_MUTANTS) $(SETTINGS_UNCHANGED)) ) \
		> $(SETTINGS_DIR)/fails/check.log 2>&1; \
	status=$$?; \
	cat $(SETTINGS_DIR)/fails/check.log; \
	if [ $$status -eq 0 ]; then \
		echo "settings-mutants-fails: FAIL (the check passes with $(SETTINGS_UNCHANGED))"; exit 1; \
	fi
	@grep -q "^settings-mutants: FAIL ($(words $(SETTINGS_MUTANTS)) caught, not caught: $(notdir $(SETTINGS_UNCHANGED:.patch=)))$$" \
		$(SETTINGS_DIR)/fails/check.log || \
		{ echo "settings-mutants-fails: FAIL (the check does not fail on $(SETTINGS_UNCHANGED) alone)"; exit 1; }
	@echo "settings-mutants fails on $(SETTINGS_UNCHANGED) and catches the others, as it must"

# A one-bit narrowing of the power's low bits on their way to the square root's register power_low_third
# drops bit 5 of the power. Random traffic rarely puts a magnitude within that step of a rounding boundary where a port
# shows it, so the fault must fail the directed run magnitude, whose spikes sit on such boundaries at the
# threshold, at a window's level, in a coefficient and in a pair of equal magnitudes.
magnitude-mutants:
	@rm -rf $(MAGNITUDE_DIR)/case
	@$(PYTHON) scripts/magnitude_case.py --out $(MAGNITUDE_DIR)/case > /dev/null && \
		diff -r -q tests/cases/$(MAGNITUDE_RUN) $(MAGNITUDE_DIR)/case > /dev/null || \
		{ echo "magnitude-mutants: FAIL (tests/cases/$(MAGNITUDE_RUN) is not what scripts/magnitude_case.py writes now)"; \
		exit 1; }
	@mkdir -p $(MAGNITUDE_DIR)
	@timeout $(SETTINGS_SECONDS) $(call gating_bench_sim,$(RTL),tb/cfr_tb.sv,$(MAGNITUDE_RUN),$(MAGNITUDE_DIR)/unchanged.log); \
	if ! grep -q "^BENCH PASS" $(MAGNITUDE_DIR)/unchanged.log; then \
		echo "magnitude-mutants: FAIL (run $(MAGNITUDE_RUN) does not pass on rtl/, see $(MAGNITUDE_DIR)/unchanged.log)"; \
		exit 1; \
	fi
	@echo "rtl/: run $(MAGNITUDE_RUN) passes"
	@$(call directed_check,magnitude-mutants,$(MAGNITUDE_RUN),$(MAGNITUDE_DIR),$(MAGNITUDE_MUTANTS))

# The same check with a patch that only rewords a comment must fail, on that patch alone, and the case's
# writer must fail when its model drops bit 4 of the power, on which no spike is built.
magnitude-mutants-fails: magnitude-case-fails
	@rm -rf $(MAGNITUDE_DIR)/fails
	@mkdir -p $(MAGNITUDE_DIR)/fails
	@( $(call directed_check,magnitude-mutants,$(MAGNITUDE_RUN),$(MAGNITUDE_DIR)/fails,$(MAGNITUDE_MUTANTS) $(MAGNITUDE_UNCHANGED)) ) \
		> $(MAGNITUDE_DIR)/fails/check.log 2>&1; \
	status=$$?; \
	cat $(MAGNITUDE_DIR)/fails/check.log; \
	if [ $$status -eq 0 ]; then \
		echo "magnitude-mutants-fails: FAIL (the check passes with $(MAGNITUDE_UNCHANGED))"; exit 1; \
	fi
	@grep -q "^magnitude-mutants: FAIL ($(words $(MAGNITUDE_MUTANTS)) caught, not caught: $(notdir $(MAGNITUDE_UNCHANGED:.patch=)))$$" \
		$(MAGNITUDE_DIR)/fails/check.log || \
		{ echo "magnitude-mutants-fails: FAIL (the check does not fail on $(MAGNITUDE_UNCHANGED) alone)"; exit 1; }
	@echo "magnitude-mutants fails on $(MAGNITUDE_UNCHANGED) and catches the others, as it must"

magnitude-case-fails:
	@rm -rf $(MAGNITUDE_DIR)/bit4
	@mkdir -p $(MAGNITUDE_DIR)
	@if $(PYTHON) scripts/magnitude_case.py --dropped-bit 4 --out $(MAGNITUDE_DIR)/bit4 \
		> $(MAGNITUDE_DIR)/bit4.log 2>&1; then \
		echo "magnitude-case-fails: FAIL (the case's writer passes with bit 4 of the power dropped)"; exit 1; \
	fi
	@cat $(MAGNITUDE_DIR)/bit4.log | tail -n 1
	@grep -q "^AssertionError: with bit 4 of the power dropped: " $(MAGNITUDE_DIR)/bit4.log || \
		{ echo "magnitude-case-fails: FAIL (the writer fails for another reason, see $(MAGNITUDE_DIR)/bit4.log)"; exit 1; }
	@test ! -e $(MAGNITUDE_DIR)/bit4 || \
		{ echo "magnitude-case-fails: FAIL (the writer wrote a case it had not checked)"; exit 1; }
	@echo "the case's writer fails with bit 4 of the power dropped, as it must"
