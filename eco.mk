# Release 1.1: zero data in every invalid output slot, made as an ECO on release 1.0's routed layout.
# The RTL, model and bench changes are patches in eco/, applied here to copies under build/eco/source.

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(RTL) $(wildcard model/*.py) tb/cfr_tb.sv scripts/reset_x_tb.sv
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))

.PHONY: eco-source eco-cases

$(ECO_DIR)/stamps:
	mkdir -p $@

# patched copies of the RTL, the model, the bench and the four-state reset bench
$(ECO_DIR)/stamps/source: FORCE | $(ECO_DIR)/stamps
	$(call stamp,patches,$(ECO_SOURCE_INPUTS))
$(ECO_SOURCE)/applied: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	mkdir -p $(ECO_SOURCE)/scripts
	cp scripts/reset_x_tb.sv $(ECO_SOURCE)/scripts/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCE) -p1 < $$patch || exit 1; done
	cp $< $@
eco-source: $(ECO_SOURCE)/applied

# bench cases that the patched model writes
$(ECO_DIR)/cases/written: $(ECO_SOURCE)/applied
	rm -rf $(ECO_DIR)/cases
	CFR_CASES_DIR=$(ECO_DIR)/cases $(PYTHON) $(ECO_SOURCE)/model/make_cases.py
	touch $@
eco-cases: $(ECO_DIR)/cases/written

.PHONY: eco-synth eco-layout eco-gds eco-views eco-chip-views eco-picture eco-equiv eco-scan-shift eco-reset-x \
	eco-layout-checks eco-checks eco-function eco-layout-signoff eco-ci-signoff eco-ci eco-reset-x-fails

# the patched RTL synthesized as release 1.0 was; sign-off's equivalence compares the ECO's layout with it
$(ECO_DIR)/stamps/synth: FORCE $(ECO_SOURCE)/applied | $(ECO_DIR)/stamps
	$(call stamp,NUM_GEN=$(NUM_GEN) $(TOOL_VERSIONS),$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk)
$(ECO_DIR)/synth.v: $(ECO_DIR)/stamps/synth
	$(call synthesize,$(ECO_RTL),$@,$(ECO_DIR)/synth) > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(ECO_DIR)/synth.log)
eco-synth: $(ECO_DIR)/synth.v

# the change on release 1.0's routed database: new cells in free sites, the touched nets routed again
ECO_LAYOUT_INPUTS := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(SDC) flow/settings.tcl flow/eco_zero_invalid.tcl \
	flow/timing_reports.tcl
$(ECO_DIR)/stamps/layout: FORCE $(FLOW_DIR)/final.def | $(ECO_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(ECO_LAYOUT_INPUTS))
$(ECO_DIR)/final.def: $(ECO_DIR)/stamps/layout
	START_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) $(call layout,flow/eco_zero_invalid.tcl,$(ECO_DIR)/eco.log) \
		|| { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -h "^eco: .*\(added\|again\|violations\|touched\|worse\|WNS\)" $(ECO_DIR)/eco.log
	$(PYTHON) scripts/eco_rerouted.py --start $(FLOW_DIR)/final.def --final $(ECO_DIR)/final.def \
		--planned $(ECO_DIR)/reports/eco_nets.rpt --out $(ECO_DIR)/reports/eco_rerouted.rpt
eco-layout: $(ECO_DIR)/final.def

$(ECO_DIR)/stamps/gds: FORCE $(ECO_DIR)/final.def | $(ECO_DIR)/stamps
	$(call stamp,klayout,$(ECO_DIR)/final.def flow/gds.py)
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
		--lef $(GDS_LEF) --cells $(GDS_CELLS) --top cfr --out $@
eco-gds: $(ECO_DIR)/final.gds

# hand-off views of release 1.1, with their own manifest
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEWS_LAYOUT=$(ECO_DIR) VIEWS_DIR=$(ECO_DIR)/views

eco-chip-views: eco-views
	$(MAKE) --no-print-directory chip-views VIEWS_DIR=$(ECO_DIR)/views CHIP_VIEWS_DIR=$(ECO_DIR)/chip_views

# the project's own checks on the ECO's layout: equivalence with the patched RTL, scan shift and four-state reset
# on its netlist, floorplan targets, feed points, clock insertion and GDS layers
ECO_CHECKS := CHECKS_DIR=$(ECO_DIR)/checks LAYOUT_DEF=$(ECO_DIR)/final.def CHECK_RTL="$(ECO_RTL)" \
	EQUIV_SYNTH=$(ECO_DIR)/synth.v EQUIV_HINTS=$(ECO_DIR)/synth/stages RESET_SOURCES=$(ECO_DIR)/checks/layout.v \
	RESET_BENCH=$(ECO_SOURCE)/scripts/reset_x_tb.sv RESET_LABEL="ECO netlist" CHECK_LAYOUT_DIR=$(ECO_DIR) LAYOUT_CHECKS_DIR=$(ECO_DIR)/layout_checks
eco-equiv: $(ECO_DIR)/final.def $(ECO_DIR)/synth.v
	$(MAKE) --no-print-directory equiv $(ECO_CHECKS)
eco-scan-shift: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECKS)
eco-reset-x: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory reset-x $(ECO_CHECKS)
eco-layout-checks: $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory clock-insertion gds-layers $(ECO_CHECKS)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(ECO_DIR)/final.def
	@mkdir -p $(ECO_DIR)/feed_points
	$(PYTHON) scripts/feed_points.py --def $(ECO_DIR)/final.def --settings flow/settings.tcl \
		--out $(ECO_DIR)/feed_points/cfr.feed.toml
	diff -q $(FEED_POINTS) $(ECO_DIR)/feed_points/cfr.feed.toml
eco-checks: eco-equiv eco-scan-shift eco-reset-x eco-layout-checks

# sign-off's function checks on the patched RTL and bench, and its layout checks on the ECO
eco-function: $(ECO_DIR)/cases/written
	signoff run signoff/cfr_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_eco_function

eco-layout-signoff: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
	signoff run signoff/cfr_eco.toml --only frozen,placement,macros,grid,routing,antenna,parasitics,slack,constrained,exceptions,sdc,clocks,electrical -j 6 --out build/signoff_eco_layout

# close picture of the composite output registers (one colour) and the change's cells (another)
ECO_PICTURE_AREA := 1855 630 1975 720
$(ECO_DIR)/stamps/picture: FORCE $(ECO_DIR)/final.def | $(ECO_DIR)/stamps
	$(call stamp,openroad $(ECO_PICTURE_AREA),$(ECO_DIR)/final.def flow/settings.tcl flow/picture_eco.tcl)
$(ECO_DIR)/output_registers.png: $(ECO_DIR)/stamps/picture
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/picture_eco.tcl > $(ECO_DIR)/picture.log 2>&1
runs/eco_output_registers.png: $(ECO_DIR)/output_registers.png
	cp $< $@
eco-picture: runs/eco_output_registers.png

# in CI: the frozen figures against the goals, antenna violations, unconstrained end points and slack on the ECO;
# the stage itself stops on a router or antenna violation, and bench and placement give the locked goals' figures
eco-ci-signoff: $(ECO_DIR)/final.def $(ECO_DIR)/synth.v $(ECO_DIR)/cases/written
	signoff run signoff/cfr_eco.toml --only bench,placement,frozen,antenna,parasitics,slack,constrained,exceptions,sdc,goals -j 6 --out build/signoff_eco_ci

# CI's sign-off runs and equivalence on the change, side by side to keep CI short
eco-ci: $(ECO_DIR)/final.def $(ECO_DIR)/synth.v $(ECO_DIR)/cases/written
	$(MAKE) --no-print-directory -j 3 -O eco-function eco-ci-signoff eco-equiv

# the ECO's four-state reset bench on release 1.0's layout netlist must find data in an invalid slot
eco-reset-x-fails: $(ECO_SOURCE)/applied $(LAYOUT_NETLIST)
	@log=$(ECO_DIR)/reset_x_release.log; \
	$(MAKE) --no-print-directory reset-x CHECKS_DIR=$(ECO_DIR)/checks_release RESET_SOURCES=$(LAYOUT_NETLIST) \
		RESET_BENCH=$(ECO_SOURCE)/scripts/reset_x_tb.sv RESET_LABEL="release 1.0 netlist" > $$log 2>&1; status=$$?; \
	if [ $$status != 0 ] && grep -q "^FAIL cout_tdata is .* with cout_tvalid low" $$log; then \
		echo "eco-reset-x-fails: PASS (release 1.0's netlist fails: $$(grep -h '^FAIL cout_tdata' $$log | head -1 | cut -c6-))"; \
	else \
		echo "eco-reset-x-fails: FAIL (exit $$status where data in an invalid slot was due, see $$log)"; exit 1; \
	fi
