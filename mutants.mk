SETTINGS_DIR ?= build/settings_mutants
SETTINGS_RUN := settings_pipe
SETTINGS_MUTANTS ?= tests/cases/mutant_settings_6.patch tests/cases/mutant_settings_21.patch
SETTINGS_UNCHANGED := tests/cases/mutant_settings_comment.patch
SETTINGS_SECONDS ?= 300

.PHONY: settings-mutants settings-mutants-fails

# $(call settings_check,folder,patches): each patch on its own copy of rtl/, which must fail the directed run
define settings_check
caught=0; missed=""; \
for mutant in $(2); do \
	name=$$(basename $$mutant .patch); \
	copy=$(1)/$$name; \
	rm -rf $$copy; \
	mkdir -p $$copy; \
	cp -r rtl $$copy/; \
	if ! patch -s -d $$copy -p1 < $$mutant; then \
		echo "$$name: the patch does not apply to rtl/"; missed="$$missed $$name"; continue; \
	fi; \
	timeout $(SETTINGS_SECONDS) $(call gating_bench_sim,$(RTL:rtl/%=$$copy/rtl/%),tb/cfr_tb.sv,$(SETTINGS_RUN),$$copy/run.log); \
	status=$$?; \
	result=$$(grep -h "^BENCH " $$copy/run.log); \
	if [ $$status -ne 0 ]; then \
		echo "$$name: the simulator ended with status $$status, see $$copy/run.log"; missed="$$missed $$name"; \
	elif echo "$$result" | grep -q "^BENCH FAIL [0-9]* errors, first at edge"; then \
		echo "$$name: caught, $${result#BENCH FAIL }"; caught=$$((caught + 1)); \
	elif [ "$$result" = "BENCH PASS" ]; then \
		echo "$$name: survived run $(SETTINGS_RUN)"; missed="$$missed $$name"; \
	else \
		echo "$$name: the run did not finish, see $$copy/run.log"; missed="$$missed $$name"; \
	fi; \
done; \
if [ -z "$(strip $(2))" ]; then \
	echo "settings-mutants: FAIL (no mutant named)"; exit 1; \
elif [ -n "$$missed" ]; then \
	echo "settings-mutants: FAIL ($$caught caught, not caught:$$missed)"; exit 1; \
else \
	echo "settings-mutants: PASS ($$caught of $(words $(2)) mutants of the settings pipes fail run $(SETTINGS_RUN))"; \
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
	@$(call settings_check,$(SETTINGS_DIR),$(SETTINGS_MUTANTS))

# The same check with a patch that only rewords a comment must fail, on that patch alone.
settings-mutants-fails:
	@rm -rf $(SETTINGS_DIR)/fails
	@mkdir -p $(SETTINGS_DIR)/fails
	@( $(call settings_check,$(SETTINGS_DIR)/fails,$(SETTINGS_MUTANTS) $(SETTINGS_UNCHANGED)) ) \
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
