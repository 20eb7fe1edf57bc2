include tools/tools.mk

.DEFAULT_GOAL := all

NUM_GEN ?= 8
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/cfr.sdc
FLOW_DIR := build/flow
SIGNOFF_CONFIG := signoff/cfr125.toml
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

export FLOW_DIR

.PHONY: all synth floorplan global-place place cts global-route route eco gds picture routed-picture final early check-floorplan check-final check-floorplan-fails feed-points feed-points-current FORCE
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
	flow/pins.tcl flow/pin_places.txt flow/scan_replace.tcl flow/read_registers.tcl flow/spares.tcl flow/spare_anchors.txt \
	flow/power_grid.tcl
$(FLOW_DIR)/stamps/floorplan: FORCE $(FLOW_DIR)/synth.v | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(FLOORPLAN_INPUTS))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/stamps/floorplan
	NETLIST=$(FLOW_DIR)/synth.v $(call layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log) || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	grep -h "^floorplan:" $(FLOW_DIR)/floorplan.log
floorplan: $(FLOW_DIR)/floorplan.odb

# global placement, scan stitch and electrical repair
GLOBAL_PLACE_INPUTS := $(FLOW_DIR)/floorplan.odb $(SDC) flow/settings.tcl flow/global_place.tcl flow/transport_stages.tcl flow/clock_gates.tcl \
	flow/scan_stitch.tcl flow/timing_reports.tcl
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

# clock tree, SRAM clock lead, setup and hold repair
CTS_INPUTS := $(FLOW_DIR)/placed.odb $(SDC) flow/settings.tcl flow/cts.tcl flow/clock_trunk.tcl flow/sram_clock.tcl \
	flow/timing_reports.tcl
$(FLOW_DIR)/stamps/cts: FORCE $(FLOW_DIR)/placed.def | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS) $(CLOCK_TREE_OPTIONS),$(CTS_INPUTS))
$(FLOW_DIR)/cts.def: $(FLOW_DIR)/stamps/cts
	$(call layout,flow/cts.tcl,$(FLOW_DIR)/cts.log) || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	grep -h "^cts:" $(FLOW_DIR)/reports/cts_summary.rpt
cts: $(FLOW_DIR)/cts.def

# global route, repair on its wires, antennas; stops on overflow or a clock missed by over 50 ps
GLOBAL_ROUTE_INPUTS := $(FLOW_DIR)/cts.odb $(SDC) flow/settings.tcl flow/global_route.tcl flow/timing_reports.tcl
$(FLOW_DIR)/stamps/global_route: FORCE $(FLOW_DIR)/cts.def | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(GLOBAL_ROUTE_INPUTS))
$(FLOW_DIR)/global_route.def: $(FLOW_DIR)/stamps/global_route
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/global_route.log) || { tail -20 $(FLOW_DIR)/global_route.log; exit 1; }
	grep -h "^global_route: .*WNS" $(FLOW_DIR)/reports/global_route_summary.rpt
global-route: $(FLOW_DIR)/global_route.def

# fill cells, detailed route, extracted timing
ROUTE_INPUTS := $(FLOW_DIR)/global_route.odb $(SDC) flow/settings.tcl flow/detail_route.tcl flow/timing_reports.tcl
$(FLOW_DIR)/stamps/route: FORCE $(FLOW_DIR)/global_route.def | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(ROUTE_INPUTS))
$(FLOW_DIR)/routed.def: $(FLOW_DIR)/stamps/route
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/detail_route.log) || { tail -20 $(FLOW_DIR)/detail_route.log; exit 1; }
	grep -h "^route: .*violations" $(FLOW_DIR)/detail_route.log
	grep -h "^route: .*WNS" $(FLOW_DIR)/reports/route_summary.rpt
route: $(FLOW_DIR)/routed.def

# repair on the extracted wires, and the nets it touched routed again
ECO_INPUTS := $(FLOW_DIR)/routed.odb $(FLOW_DIR)/routed.spef $(SDC) flow/settings.tcl flow/eco.tcl flow/timing_reports.tcl
$(FLOW_DIR)/stamps/eco: FORCE $(FLOW_DIR)/routed.def | $(FLOW_DIR)/stamps
	$(call stamp,$(TOOL_VERSIONS),$(ECO_INPUTS))
$(FLOW_DIR)/final.def: $(FLOW_DIR)/stamps/eco
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/eco.log) || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }
	grep -h "^eco: .*violations" $(FLOW_DIR)/eco.log
	grep -h "^eco: .*WNS" $(FLOW_DIR)/reports/eco_summary.rpt
eco: $(FLOW_DIR)/final.def

# layout with the cells' and macros' own GDS, port labels on the pin datatype
KIT := $(PDK_ROOT)/ihp-sg13g2
SRAM_MASTERS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
GDS_LEF := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach master,$(SRAM_MASTERS),$(KIT)/libs.ref/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach master,$(SRAM_MASTERS),$(KIT)/libs.ref/sg13g2_sram/gds/$(master).gds)
GDS_INPUTS := $(FLOW_DIR)/final.def flow/gds.py
$(FLOW_DIR)/stamps/gds: FORCE $(FLOW_DIR)/final.def | $(FLOW_DIR)/stamps
	$(call stamp,klayout,$(GDS_INPUTS))
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/gds
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
		--lef $(GDS_LEF) --cells $(GDS_CELLS) --top cfr --out $@
gds: $(FLOW_DIR)/final.gds

# sign-off's supply feed points, where the chip's straps cross the block's
FEED_POINTS := signoff/cfr125.feed.toml
feed-points: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/feed_points.py --def $< --settings flow/settings.tcl --out $(FEED_POINTS)

# the committed feed points are those of the routed layout
feed-points-current: $(FLOW_DIR)/final.def
	@mkdir -p build/feed_points
	$(PYTHON) scripts/feed_points.py --def $< --settings flow/settings.tcl --out build/feed_points/cfr125.feed.toml
	diff -q $(FEED_POINTS) build/feed_points/cfr125.feed.toml

# release 1.1's signal pins, from its routed DEF (PIN_SOURCE_DEF, a build of commit c6a721f)
pin-places:
	@test -n "$(PIN_SOURCE_DEF)" || { echo "pin-places: name release 1.1's routed DEF as PIN_SOURCE_DEF"; exit 1; }
	$(PYTHON) scripts/pin_places.py --def $(PIN_SOURCE_DEF) --out flow/pin_places.txt

# the control units' places in release 2.1 (ANCHOR_SOURCE_DEF, a build of commit 7a67aae), where spare groups are added
spare-anchors:
	@test -n "$(ANCHOR_SOURCE_DEF)" || { echo "spare-anchors: name release 2.1's routed DEF as ANCHOR_SOURCE_DEF"; exit 1; }
	$(PYTHON) scripts/spare_anchors.py --def $(ANCHOR_SOURCE_DEF) --out flow/spare_anchors.txt

# picture of the placed layout
PICTURE_INPUTS := $(FLOW_DIR)/placed.def flow/settings.tcl flow/picture.tcl
$(FLOW_DIR)/stamps/picture: FORCE $(FLOW_DIR)/placed.def | $(FLOW_DIR)/stamps
	$(call stamp,openroad,$(PICTURE_INPUTS))
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/stamps/picture
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
runs/placed.png: $(FLOW_DIR)/placed.png
	@mkdir -p runs
	cp $< $@
picture: runs/placed.png

# picture of the routed layout
ROUTED_PICTURE_INPUTS := $(FLOW_DIR)/final.def flow/settings.tcl flow/picture.tcl
$(FLOW_DIR)/stamps/routed_picture: FORCE $(FLOW_DIR)/final.def | $(FLOW_DIR)/stamps
	$(call stamp,openroad,$(ROUTED_PICTURE_INPUTS))
$(FLOW_DIR)/routed.png: $(FLOW_DIR)/stamps/routed_picture
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1
runs/routed.png: $(FLOW_DIR)/routed.png
	@mkdir -p runs
	cp $< $@
routed-picture: runs/routed.png

# routed layout, GDS and both pictures
final: $(FLOW_DIR)/final.gds runs/placed.png runs/routed.png

# early sign-off on the placed layout
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/placed.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def

# the same targets held on the routed layout
check-final: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/final.def

# the same check on settings that break it must fail
check-floorplan-fails: $(FLOW_DIR)/placed.def
	! $(PYTHON) scripts/check_floorplan.py --settings tests/cases/floorplan_bad_settings.tcl \
		--floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def > $(FLOW_DIR)/check_bad.log 2>&1
	grep -q "FAIL routing layers" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL keep-outs" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL die" $(FLOW_DIR)/check_bad.log
	grep -q "FAIL scan chains.*spare flops with a scan input or on a chain" $(FLOW_DIR)/check_bad.log
	@echo "check_floorplan fails on tests/cases/floorplan_bad_settings.tcl, as it must"

FORCE:

# test steps, and the project's own checks on netlists
include tests.mk
include checks.mk
include layout_checks.mk
include views.mk
include chip_views.mk
include records.mk
include gating_tests.mk
include compare.mk
include gates.mk
include mutants.mk
include power.mk
include spares.mk
