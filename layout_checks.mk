# routed layout that the checks judge, the flow's own unless named
CHECK_LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_CHECKS_DIR := build/layout_checks
CLOCK_TABLE := $(LAYOUT_CHECKS_DIR)/clock_insertion.tsv
CLOCK_FAULT := tests/cases/checks_clock_late_register.py
KIT_LAYERS := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
GDS_FAULT := tests/cases/checks_gds_topmetal2.py

.PHONY: clock-insertion clock-insertion-fails gds-layers gds-layers-fails

# The layout's files by name and date, rewritten only when they change, so that another CHECK_LAYOUT_DIR or a
# new route is measured again.
$(LAYOUT_CHECKS_DIR)/layout.source: $(CHECK_LAYOUT_DIR)/final.def FORCE
	@mkdir -p $(dir $@)
	@ls -lL --time-style=full-iso $(addprefix $(CHECK_LAYOUT_DIR)/final.,def odb spef) > $@.new 2>&1 || true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock arrival at every clock pin, slow corner, extracted wires
$(CLOCK_TABLE): $(LAYOUT_CHECKS_DIR)/layout.source scripts/clock_insertion.tcl flow/timing_reports.tcl \
		flow/settings.tcl $(SDC)
	@rm -f $@
	@CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) CLOCK_TABLE=$@.new \
		$(call layout,scripts/clock_insertion.tcl,$(LAYOUT_CHECKS_DIR)/clock_insertion.log) || { status=$$?; \
		tail -5 $(LAYOUT_CHECKS_DIR)/clock_insertion.log; \
		echo "clock-insertion: FAIL (the layout tool stopped with exit $$status, see $(LAYOUT_CHECKS_DIR)/clock_insertion.log)"; \
		exit 1; }
	@mv $@.new $@

clock-insertion: $(CLOCK_TABLE)
	@$(PYTHON) scripts/check_clock_insertion.py --table $< --def $(CHECK_LAYOUT_DIR)/final.def --settings flow/settings.tcl

# a register clocked at 3.2 ns must break both the insertion and the skew limit, and nothing else
clock-insertion-fails: $(CLOCK_TABLE)
	@$(PYTHON) $(CLOCK_FAULT) $< $(LAYOUT_CHECKS_DIR)/clock_insertion_late.tsv
	@log=$(LAYOUT_CHECKS_DIR)/clock_insertion_late.log; \
	$(PYTHON) scripts/check_clock_insertion.py --table $(LAYOUT_CHECKS_DIR)/clock_insertion_late.tsv \
		--def $(CHECK_LAYOUT_DIR)/final.def --settings flow/settings.tcl > $$log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^clock-insertion: FAIL (clocked, insertion, register skew: " $$log \
		&& grep -q "^FAIL clocked: 1 spare flops not tied off" $$log \
		&& grep -q "^FAIL insertion: 1 of " $$log && grep -q "^FAIL register skew: " $$log; then \
		grep -h "^FAIL" $$log; \
		echo "clock-insertion-fails: PASS (the check fails on the table that $(CLOCK_FAULT) makes, on a clocked spare, insertion and skew alone)"; \
	else \
		grep -h "^FAIL\|^clock-insertion" $$log; \
		echo "clock-insertion-fails: FAIL (exit $$status where a miss of a clocked spare, insertion and skew alone was due, see $$log)"; exit 1; \
	fi

# nothing on TopMetal2, supply pins on TopMetal1, signal pins on Metal1 to Metal5
gds-layers: $(CHECK_LAYOUT_DIR)/final.gds $(CHECK_LAYOUT_DIR)/final.def
	@$(KLAYOUT_PYTHON) scripts/check_gds_layers.py --gds $< --def $(CHECK_LAYOUT_DIR)/final.def --layers $(KIT_LAYERS) --top cfr

# a copy with a TopMetal2 square and the VSS label on Metal5 must fail on both, and on nothing else
gds-layers-fails: $(CHECK_LAYOUT_DIR)/final.gds $(CHECK_LAYOUT_DIR)/final.def
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@$(KLAYOUT_PYTHON) $(GDS_FAULT) --gds $< --layers $(KIT_LAYERS) --top cfr --out $(LAYOUT_CHECKS_DIR)/topmetal2.gds
	@log=$(LAYOUT_CHECKS_DIR)/topmetal2.log; \
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py --gds $(LAYOUT_CHECKS_DIR)/topmetal2.gds \
		--def $(CHECK_LAYOUT_DIR)/final.def --layers $(KIT_LAYERS) --top cfr > $$log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^gds-layers: FAIL (TopMetal2, supply pins: " $$log \
		&& grep -q "^FAIL TopMetal2: 1 shape on TopMetal2 .* in stray_topmetal2" $$log \
		&& grep -q "^FAIL supply pins: label VSS on Metal5" $$log; then \
		grep -h "^FAIL" $$log; \
		echo "gds-layers-fails: PASS (the check fails on the GDS that $(GDS_FAULT) makes, on TopMetal2 and the supply label alone)"; \
	else \
		grep -h "^FAIL\|^gds-layers" $$log; \
		echo "gds-layers-fails: FAIL (exit $$status where a miss of TopMetal2 and the supply pins alone was due, see $$log)"; exit 1; \
	fi

# hold cells of the routed layout, classed by the endpoint of the worst hold path through each
HOLD_TABLE := $(LAYOUT_CHECKS_DIR)/hold_classes.tsv
$(HOLD_TABLE): $(LAYOUT_CHECKS_DIR)/layout.source scripts/hold_classes.tcl flow/timing_reports.tcl flow/settings.tcl $(SDC)
	@rm -f $@
	@CHECK_LAYOUT_DIR=$(CHECK_LAYOUT_DIR) HOLD_TABLE=$@ \
		$(call layout,scripts/hold_classes.tcl,$(LAYOUT_CHECKS_DIR)/hold_classes.log) || { \
		tail -5 $(LAYOUT_CHECKS_DIR)/hold_classes.log; echo "hold classes: FAIL (see $(LAYOUT_CHECKS_DIR)/hold_classes.log)"; \
		exit 1; }

.PHONY: hold-classes
hold-classes: $(HOLD_TABLE)
	@$(PYTHON) scripts/hold_classes.py $<
