include tools/compare.mk

COMPARE_DIR := build/compare
COMPARE_COMMIT := 2398611
COMPARE_CYCLES ?= 1000000
COMPARE_FAIL_CYCLES ?= 300000
COMPARE_SEED ?= 1
COMPARE_SECONDS ?= 900
COMPARE_BENCH := scripts/compare_release_tb.sv
COMPARE_BAD := tests/cases/compare_delayed_output.patch

.PHONY: compare-release compare-release-fails

# $(call compare_source,folder): release 2.0's RTL from its commit, each module renamed with the prefix release_ so
# that it can sit beside rtl/ in one simulation
define compare_source
	@rm -rf $(1)
	@mkdir -p $(1)/commit
	@if ! git cat-file -e $(COMPARE_COMMIT)^{commit} 2>/dev/null || \
		! git archive -o $(1)/commit.tar $(COMPARE_COMMIT) rtl 2>/dev/null; then \
		echo "compare-release: FAIL (release 2.0's commit $(COMPARE_COMMIT) cannot be read from this checkout;" \
			"a shallow clone must be deepened first)"; exit 1; \
	fi
	@tar -x -f $(1)/commit.tar -C $(1)/commit
	@names=$$(sed -n -E 's/^\s*module\s+(\w+).*/\1/p' $(1)/commit/rtl/*.v | paste -s -d '|'); \
	for file in $(1)/commit/rtl/*.v; do \
		sed -E "s/\b($$names)\b/release_\1/g" $$file > $(1)/release_$$(basename $$file); \
	done
endef

# $(call compare_run,folder,rtl files,cycles): one run with its log in the folder; a simulator error, crash or
# time-out fails
define compare_run
	@start=$$(date +%s); \
	timeout $(COMPARE_SECONDS) \
		$(call compare_sim,$(2) $(1)/release_*.v $(COMPARE_BENCH),$(1)/run.log,+cycles=$(3) +seed=$(COMPARE_SEED)); \
	status=$$?; \
	grep -h "^compare-release:" $(1)/run.log; \
	echo "compare-release: $(3) edges simulated in $$(( $$(date +%s) - start )) s, log in $(1)/run.log"; \
	if [ $$status -ne 0 ]; then \
		grep -v "^compare-release:" $(1)/run.log | head -20; \
		echo "compare-release: FAIL (the simulator ended with status $$status)"; exit 1; \
	fi
endef

# every output port of rtl/ against release 2.0, edge by edge, on random traffic
compare-release:
	$(call compare_source,$(COMPARE_DIR)/pass)
	$(call compare_run,$(COMPARE_DIR)/pass,$(RTL),$(COMPARE_CYCLES))
	@grep -q "^compare-release: PASS" $(COMPARE_DIR)/pass/run.log

# The same check on a copy of rtl/ whose composite output leaves one cycle late must fail on cout_tdata and
# cout_tvalid, and on no other port.
compare-release-fails:
	$(call compare_source,$(COMPARE_DIR)/fails)
	@mkdir -p $(COMPARE_DIR)/fails/delayed
	@cp -r rtl $(COMPARE_DIR)/fails/delayed/
	@patch -s -p1 -d $(COMPARE_DIR)/fails/delayed < $(COMPARE_BAD) || \
		{ echo "compare-release-fails: FAIL ($(COMPARE_BAD) does not apply to rtl/)"; exit 1; }
	$(call compare_run,$(COMPARE_DIR)/fails,$(RTL:rtl/%=$(COMPARE_DIR)/fails/delayed/rtl/%),$(COMPARE_FAIL_CYCLES))
	@log=$(COMPARE_DIR)/fails/run.log; \
	if ! grep -q "^compare-release: FAIL" $$log; then \
		echo "compare-release-fails: FAIL (the compare does not fail on $(COMPARE_BAD))"; exit 1; \
	elif ! grep -q "^compare-release: port cout_tdata differs" $$log || \
		! grep -q "^compare-release: port cout_tvalid differs" $$log; then \
		echo "compare-release-fails: FAIL (no mismatch on both cout_tdata and cout_tvalid)"; exit 1; \
	elif grep "^compare-release: port " $$log | grep -v -q -e " cout_tdata " -e " cout_tvalid "; then \
		echo "compare-release-fails: FAIL (a port other than the composite output differs)"; exit 1; \
	elif grep -q "^compare-release: traffic too weak" $$log; then \
		echo "compare-release-fails: FAIL (the traffic is too weak)"; exit 1; \
	fi
	@echo "compare-release fails on $(COMPARE_BAD), on cout_tdata and cout_tvalid alone, as it must"
