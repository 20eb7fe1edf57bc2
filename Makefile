include tools/tools.mk
include tests.mk

.DEFAULT_GOAL := all

NUM_GEN ?= 8
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/cfr.sdc
FLOW_DIR := build/flow
SIGNOFF_CONFIG := signoff/cfr.toml
PYTHON ?= python3

export FLOW_DIR

.PHONY: all synth floorplan global-place place picture early check-floorplan check-floorplan-fails FORCE
all: place

# Each stage depends on a stamp that holds the hashes of its inputs. A stamp is rewritten only when that
# content changes, so a stage runs again on a changed input and never on a changed date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/stamps:
	mkdir -p $@

# synthesis
SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
$(FLOW_DIR)/stamps/synth: FORCE | $(FLOW_DIR)/stamps
	$(call stamp,NUM_GEN=$(NUM_GEN) $(TOOL_VERSIONS),$(SYNTH_INPUTS))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/synth
	$(call synthesize,$(RTL),$@,$(FLOW_DIR)/synth) > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	$(call synthesis_summary,$(FLOW_DIR)/synth.log)
synth: $(FLOW_DIR)/synth.v

# floorplan, macros, pins, scan flops and power grid
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth.v $(SDC) flow/settings.tcl flow/floorplan.tcl flow/macros.tcl \
	flow/pins.tcl flow/scan_replace.tcl flow/read_registers.tcl flow/power_grid.tcl
$(FLOW_DIR)/stamps/floorplan: FORCE $(FLOW_DIR)/synth.v | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	NETLIST=$(FLOW_DIR)/synth.v $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log) || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	grep -h "^floorplan:" $(FLOW_DIR)/floorplan.log
floorplan: $(FLOW_DIR)/floorplan.odb

# global placement, scan stitch and electrical repair
GLOBAL_PLACE_INPUTS := $(FLOW_DIR)/floorplan.odb $(SDC) flow/settings.tcl flow/global_place.tcl flow/scan_stitch.tcl
$(FLOW_DIR)/stamps/global_place: FORCE $(FLOW_DIR)/floorplan.odb | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(GLOBAL_PLACE_INPUTS))
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/stamps/global_place
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/global_place.log) || { tail -20 $(FLOW_DIR)/global_place.log; exit 1; }
	grep -h "^scan:" $(FLOW_DIR)/global_place.log
global-place: $(FLOW_DIR)/global_place.odb

# detailed placement and timing repair
PLACE_INPUTS := $(FLOW_DIR)/global_place.odb $(SDC) flow/settings.tcl flow/detail_place.tcl
$(FLOW_DIR)/stamps/place: FORCE $(FLOW_DIR)/global_place.odb | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(PLACE_INPUTS))
$(FLOW_DIR)/placed.def: $(FLOW_DIR)/stamps/place
	$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/detail_place.log) || { tail -20 $(FLOW_DIR)/detail_place.log; exit 1; }
	cat $(FLOW_DIR)/reports/placed_wns.rpt $(FLOW_DIR)/reports/placed_tns.rpt
place: $(FLOW_DIR)/placed.def

# picture of the placed layout
PICTURE_INPUTS := $(FLOW_DIR)/placed.def flow/settings.tcl flow/picture.tcl
$(FLOW_DIR)/stamps/picture: FORCE $(FLOW_DIR)/placed.def | $(FLOW_DIR)/stamps
	$(call stamp,openroad,$(PICTURE_INPUTS))
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/stamps/picture
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
runs/placed.png: $(FLOW_DIR)/placed.png
	@mkdir -p runs
	cp $< $@
picture: runs/placed.png

# early sign-off on the placed layout
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def

# the same check on settings that break it must fail
check-floorplan-fails: $(FLOW_DIR)/placed.def
	! $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def > $(FLOW_DIR)/check_bad.log 2>&1
	grep -q "FAIL routing layers" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL keep-outs" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL die" $(FLOW_DIR)/check_bad.log
	@echo "check_floorplan fails on tests/cases/floorplan_bad_settings.tcl, as it must"

FORCE:
