include tools/checks.mk

CHECKS_DIR := build/checks

# last layout of the flow, and its netlist
LAYOUT_DEF ?= $(FLOW_DIR)/placed.def
LAYOUT_NETLIST ?= $(CHECKS_DIR)/layout.v

.PHONY: equiv equiv-fails scan-shift scan-shift-fails reset-x reset-x-fails checks-source

# The netlist is written again whenever the DEF named or its database changes, by name or by date, so
# that a switch to a later stage of the flow is never hidden by an older netlist.
$(CHECKS_DIR)/layout.source: checks-source
	@mkdir -p $(dir $@)
	@ls -l --time-style=full-iso $(LAYOUT_DEF) $(LAYOUT_DEF:.def=.odb) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
checks-source:

# the database beside the DEF, written out as Verilog
$(CHECKS_DIR)/layout.v: $(LAYOUT_DEF) $(CHECKS_DIR)/layout.source
	@mkdir -p $(dir $@)
	LAYOUT_DB=$(<:.def=.odb) LAYOUT_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(CHECKS_DIR)/layout_netlist.log) \
		|| { tail -20 $(CHECKS_DIR)/layout_netlist.log; exit 1; }

# equivalence with the RTL, scan held off
EQUIV_DIR := $(CHECKS_DIR)/equiv
# the RTL and synthesized netlist that the checks compare with, the release's unless named
CHECK_RTL ?= $(RTL)
EQUIV_SYNTH ?= $(FLOW_DIR)/synth.v
EQUIV_HINTS ?= $(FLOW_DIR)/synth/stages

# written each time, since the generator count can come from the command line
$(EQUIV_DIR)/reference.v: $(CHECK_RTL) tools/checks.mk checks-source
	@mkdir -p $(dir $@)
	$(call equiv_reference,$(CHECK_RTL),$@) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# $(call equiv_case,name,reference,netlist): one proof in its own folder, its exit code and seconds in result
define equiv_case
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	cp $(2) $(EQUIV_DIR)/$(1)/in/reference.v
	cp $(2).boxes $(EQUIV_DIR)/$(1)/in/reference.v.boxes
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/$(1)/in/stages
	$(PYTHON) scripts/drop_ports.py $(3) $(EQUIV_DIR)/$(1)/in/netlist.v --top cfr --port scan_out
	$(call equiv_job,$(EQUIV_DIR)/$(1))
	start=$$(date +%s); $(call equiv_run,$(EQUIV_DIR)/$(1)); echo "$$? $$(($$(date +%s) - start))" > $(EQUIV_DIR)/$(1)/result
endef

equiv: $(EQUIV_DIR)/reference.v $(EQUIV_SYNTH) $(LAYOUT_NETLIST)
	$(call equiv_case,synthesized,$(EQUIV_DIR)/reference.v,$(EQUIV_SYNTH))
	$(call equiv_case,layout,$(EQUIV_DIR)/reference.v,$(LAYOUT_NETLIST))
	@read synth_status synth_seconds < $(EQUIV_DIR)/synthesized/result; \
	read layout_status layout_seconds < $(EQUIV_DIR)/layout/result; \
	summary="$(EQUIV_SYNTH) exit $$synth_status in $$synth_seconds s, $(LAYOUT_NETLIST) exit $$layout_status in $$layout_seconds s"; \
	if [ $$synth_status = 0 ] && [ $$layout_status = 0 ]; then \
		echo "equiv: PASS ($$summary)"; \
	else \
		$(call equiv_verdict,$(EQUIV_DIR)/synthesized); $(call equiv_verdict,$(EQUIV_DIR)/layout); \
		echo "equiv: FAIL ($$summary)"; exit 1; \
	fi

# the same proof against RTL with a broken overrun flag must find the difference
EQUIV_FAULT := tests/cases/checks_equiv_overrun.patch

equiv-fails: $(FLOW_DIR)/synth.v
	rm -rf $(EQUIV_DIR)/patched_source
	mkdir -p $(EQUIV_DIR)/patched_source
	cp -r rtl $(EQUIV_DIR)/patched_source/
	patch -s -d $(EQUIV_DIR)/patched_source -p1 < $(EQUIV_FAULT)
	$(call equiv_reference,$(addprefix $(EQUIV_DIR)/patched_source/,$(RTL)),$(EQUIV_DIR)/patched_reference.v) \
		> $(EQUIV_DIR)/patched_reference.log 2>&1
	$(call equiv_case,patched,$(EQUIV_DIR)/patched_reference.v,$(FLOW_DIR)/synth.v)
	@read status seconds < $(EQUIV_DIR)/patched/result; \
	$(call equiv_verdict,$(EQUIV_DIR)/patched); \
	if [ $$status = 1 ]; then \
		echo "equiv-fails: PASS (RTL with $(EQUIV_FAULT) is not equivalent to $(FLOW_DIR)/synth.v, found in $$seconds s)"; \
	else \
		echo "equiv-fails: FAIL (exit $$status in $$seconds s where a difference was due)"; exit 1; \
	fi

# scan shift through every chain of the layout netlist
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_BENCH := scripts/scan_shift_tb.sv
SCAN_MACROS = $(shell echo $$(($(NUM_GEN) + 2)))
SCAN_FAULTS := tests/cases/checks_scan_faults.txt
SPARE_PREFIX := $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | tclsh)

# $(call scan_case,netlist,log): runs the shift and leaves its exit code in log.status
define scan_case
	@mkdir -p $(SCAN_DIR)
	@flops=$$(grep -c '\.SCD(' $(1)); $(call scan_shift_sim,$(1),$(SCAN_BENCH),$$flops,$(SCAN_MACROS),$(2)); \
	echo $$? > $(2).status
endef

scan-shift: $(LAYOUT_NETLIST)
	$(call scan_case,$(LAYOUT_NETLIST),$(SCAN_DIR)/shift.log)
	@test -n "$(SPARE_PREFIX)" || { echo "scan-shift: FAIL (no spare prefix in flow/settings.tcl)"; exit 1; }
	@result=$$(grep -h "^SCAN SHIFT" $(SCAN_DIR)/shift.log); \
	spares=$$(grep -c '^ *sg13g2_df[a-z0-9_]* $(SPARE_PREFIX)' $(LAYOUT_NETLIST)); \
	if [ $$(cat $(SCAN_DIR)/shift.log.status) = 0 ] && echo "$$result" | grep -q "SCAN SHIFT PASS"; then \
		echo "scan-shift: PASS ($(LAYOUT_NETLIST): $${result#SCAN SHIFT PASS: }; $$spares spare flops ($(SPARE_PREFIX)*) have no scan input and are not counted)"; \
	else \
		grep -h "FAIL\|rror" $(SCAN_DIR)/shift.log | head -20; \
		echo "scan-shift: FAIL ($(LAYOUT_NETLIST), see $(SCAN_DIR)/shift.log)"; exit 1; \
	fi

# a cut chain and an SRAM enable raised by the shift must both be found
scan-shift-fails: $(LAYOUT_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/netlist_faults.py $(LAYOUT_NETLIST) $(SCAN_FAULTS) $(SCAN_DIR)/faulty.v
	$(call scan_case,$(SCAN_DIR)/faulty.v,$(SCAN_DIR)/faulty.log)
	@if [ $$(cat $(SCAN_DIR)/faulty.log.status) != 0 ] && grep -q "^SCAN SHIFT FAIL" $(SCAN_DIR)/faulty.log \
		&& grep -q "^FAIL chain" $(SCAN_DIR)/faulty.log && grep -q "with an enable not low" $(SCAN_DIR)/faulty.log; then \
		echo "scan-shift-fails: PASS (the shift fails on $(SCAN_FAULTS): $$(grep -h '^FAIL chain' $(SCAN_DIR)/faulty.log | head -1 | cut -c6-), $$(grep -h '^FAIL .* enable not low' $(SCAN_DIR)/faulty.log | cut -c6-))"; \
	else \
		echo "scan-shift-fails: FAIL (the shift did not report both faults of $(SCAN_FAULTS), see $(SCAN_DIR)/faulty.log)"; exit 1; \
	fi

# four-state reset of the RTL
RESET_DIR := $(CHECKS_DIR)/reset_x
RESET_BENCH := scripts/reset_x_tb.sv
RESET_FAULT := tests/cases/checks_reset_x_generator.patch
# the design that the check simulates, the release's RTL unless named
RESET_SOURCES ?= $(RTL)
RESET_LABEL ?= RTL

reset-x: $(RESET_SOURCES)
	@mkdir -p $(RESET_DIR)
	@$(call reset_x_sim,$(RESET_SOURCES),$(RESET_BENCH),$(RESET_DIR)/reset_x.log); status=$$?; \
	if [ $$status = 0 ] && grep -q "^RESET X PASS" $(RESET_DIR)/reset_x.log; then \
		echo "reset-x: PASS ($(RESET_LABEL): $$(grep -h '^checked' $(RESET_DIR)/reset_x.log))"; \
	else \
		grep -h "FAIL\|rror" $(RESET_DIR)/reset_x.log | head -20; \
		echo "reset-x: FAIL (see $(RESET_DIR)/reset_x.log)"; exit 1; \
	fi

# an RTL copy with the generator's issue flag left out of reset must show unknown outputs
reset-x-fails:
	rm -rf $(RESET_DIR)/patched_source
	mkdir -p $(RESET_DIR)/patched_source
	cp -r rtl $(RESET_DIR)/patched_source/
	patch -s -d $(RESET_DIR)/patched_source -p1 < $(RESET_FAULT)
	@$(call reset_x_sim,$(addprefix $(RESET_DIR)/patched_source/,$(RTL)),$(RESET_BENCH),$(RESET_DIR)/patched.log); status=$$?; \
	if [ $$status != 0 ] && grep -q "^RESET X FAIL" $(RESET_DIR)/patched.log && grep -q "^FAIL stat_gen_busy" $(RESET_DIR)/patched.log; then \
		echo "reset-x-fails: PASS (the check fails on $(RESET_FAULT): $$(grep -h '^FAIL' $(RESET_DIR)/patched.log | head -1 | cut -c6-))"; \
	else \
		echo "reset-x-fails: FAIL (no unknown stat_gen_busy reported, see $(RESET_DIR)/patched.log)"; exit 1; \
	fi
