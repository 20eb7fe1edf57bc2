include tools/gates.mk

GATES_DIR := build/gates
GATES_BENCH := tb/cfr_tb.sv scripts/gate_open_tb.sv
GATES_SECONDS ?= 300
GATES_HELD := tests/cases/gate_open_held.patch
GATES_HELD_GATE := decision

.PHONY: gate-open gate-open-fails

# $(call gate_open_run,folder,rtl files): one run with its log in the folder; a simulator error, crash or
# time-out fails
define gate_open_run
	@mkdir -p $(1)
	@start=$$(date +%s); \
	timeout $(GATES_SECONDS) $(call gate_open_sim,$(2) $(GATES_BENCH),$(1)/run.log); \
	status=$$?; \
	grep -h "^gate-open:" $(1)/run.log | grep -v "^gate-open: \(PASS\|FAIL\)"; \
	echo "gate-open: workload simulated in $$(( $$(date +%s) - start )) s, log in $(1)/run.log"; \
	if [ $$status -ne 0 ]; then \
		grep -v "^gate-open:" $(1)/run.log | grep -i "error\|fail" | head -20; \
		echo "gate-open: FAIL (the simulator ended with status $$status)"; exit 1; \
	fi; \
	if ! grep -q "^gate-open: \(PASS\|FAIL\)" $(1)/run.log; then \
		echo "gate-open: FAIL (the run gave no verdict)"; exit 1; \
	fi
endef

# every clock gate of the power plan against its condition, edge by edge, on the workload
gate-open: tests/cases/workload/stimulus.hex
	@rm -rf $(GATES_DIR)/pass
	$(call gate_open_run,$(GATES_DIR)/pass,$(RTL))
	@grep -h "^gate-open: \(PASS\|FAIL\)" $(GATES_DIR)/pass/run.log
	@grep -q "^gate-open: PASS" $(GATES_DIR)/pass/run.log

# The same check on a copy of rtl/ whose decision gate is held open must fail on that gate and on no other.
gate-open-fails: tests/cases/workload/stimulus.hex
	@rm -rf $(GATES_DIR)/held
	@mkdir -p $(GATES_DIR)/held
	@cp -r rtl $(GATES_DIR)/held/
	@patch -s -p1 -d $(GATES_DIR)/held < $(GATES_HELD) || \
		{ echo "gate-open-fails: FAIL ($(GATES_HELD) does not apply to rtl/)"; exit 1; }
	$(call gate_open_run,$(GATES_DIR)/held,$(RTL:rtl/%=$(GATES_DIR)/held/rtl/%))
	@log=$(GATES_DIR)/held/run.log; \
	verdict=$$(grep -h "^gate-open: \(PASS\|FAIL\)" $$log); \
	echo "$$verdict"; \
	failing=$$(grep "^gate-open: .* first at edge " $$log | sed -E 's/^gate-open: (.*[^ ]) +open +[0-9]+ +expected .*/\1/'); \
	if ! echo "$$verdict" | grep -q "^gate-open: FAIL"; then \
		echo "gate-open-fails: FAIL (the check does not fail on $(GATES_HELD))"; exit 1; \
	elif [ "$$failing" != "$(GATES_HELD_GATE)" ]; then \
		echo "gate-open-fails: FAIL (gates that disagree: $$(echo "$$failing" | paste -s -d ","), where only the" \
			"$(GATES_HELD_GATE) gate must)"; exit 1; \
	elif echo "$$verdict" | grep -q "; "; then \
		echo "gate-open-fails: FAIL (the run itself failed: $${verdict#gate-open: FAIL })"; exit 1; \
	fi
	@echo "gate-open fails on $(GATES_HELD), on the $(GATES_HELD_GATE) gate alone, as it must"
