# worst paths of the routed layout, the flow's own unless named
WORST_PATHS_LAYOUT ?= $(FLOW_DIR)
WORST_PATHS_DIR := build/pictures_paths/worst_paths
WORST_PATHS_RECORD := runs/worst_paths.rst

.PHONY: worst-paths worst-paths-fails

# $(call worst_paths_table,check,corner,mode)
worst_paths_table = $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).tsv

# One corner and one mode to a session, since the constraints pick their mode when they are read.
# $(call worst_paths_session,check,corner,mode)
define worst_paths_session
	@WORST_PATHS_LAYOUT=$(WORST_PATHS_LAYOUT) WORST_PATHS_CHECK=$(1) WORST_PATHS_CORNER=$(2) WORST_PATHS_MODE=$(3) \
		WORST_PATHS_TABLE=$(call worst_paths_table,$(1),$(2),$(3)) \
		$(call layout,scripts/worst_paths.tcl,$(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log) || { status=$$?; \
		tail -5 $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log; \
		echo "worst-paths: FAIL (the layout tool stopped with exit $$status, see $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log)"; \
		exit 1; }
	@tail -1 $(WORST_PATHS_DIR)/$(1)_$(2)_$(3).log
endef

# The layout is read, never built here, so that a record never starts the flow.
worst-paths: LAYOUT_THREADS := 4
worst-paths:
	@for file in final.odb final.spef; do \
		test -f $(WORST_PATHS_LAYOUT)/$$file || { echo "worst-paths: FAIL (no $(WORST_PATHS_LAYOUT)/$$file)"; exit 1; }; \
	done
	@mkdir -p $(WORST_PATHS_DIR)
	@rm -f $(WORST_PATHS_DIR)/*.tsv
	$(call worst_paths_session,setup,slow,func)
	$(call worst_paths_session,hold,fast,func)
	$(call worst_paths_session,hold,fast,shift)
	@commit=$$(git rev-parse --short HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit (with uncommitted changes in the work tree)"; fi; \
	$(PYTHON) scripts/worst_paths.py --commit "$$commit" --out $(WORST_PATHS_RECORD) \
		--table $(call worst_paths_table,setup,slow,func) \
		--table $(call worst_paths_table,hold,fast,func) \
		--table $(call worst_paths_table,hold,fast,shift)

# a driver with loads and routed wire but no parasitics fits no class, so the record must not be written
WORST_PATHS_FAULT := tests/cases/worst_paths_routed_driver.py
worst-paths-fails:
	@test -f $(call worst_paths_table,setup,slow,func) || { echo "worst-paths-fails: FAIL (no $(call worst_paths_table,setup,slow,func), run make worst-paths first)"; exit 1; }
	@rm -f $(WORST_PATHS_DIR)/routed_driver.*
	@$(PYTHON) $(WORST_PATHS_FAULT) $(call worst_paths_table,setup,slow,func) $(WORST_PATHS_DIR)/routed_driver.tsv
	@log=$(WORST_PATHS_DIR)/routed_driver.log; \
	$(PYTHON) scripts/worst_paths.py --commit test --out $(WORST_PATHS_DIR)/routed_driver.rst \
		--table $(WORST_PATHS_DIR)/routed_driver.tsv \
		--table $(call worst_paths_table,hold,fast,func) \
		--table $(call worst_paths_table,hold,fast,shift) > $$log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^worst-paths: FAIL (driver .* has 2 loads and 85.00 um of routed wire but no extracted parasitics" $$log \
		&& [ ! -e $(WORST_PATHS_DIR)/routed_driver.rst ]; then \
		cat $$log; \
		echo "worst-paths-fails: PASS (the record is refused on the table that $(WORST_PATHS_FAULT) makes)"; \
	else \
		cat $$log; \
		echo "worst-paths-fails: FAIL (exit $$status where a refusal of the routed driver was due, see $$log)"; exit 1; \
	fi

# hold at the SRAM inputs at the fast corner, the repair's estimate at global route against sign-off's extraction of
# the routed layout, for the margin of the hold repair there
SRAM_HOLD_DIR := build/sram_hold
SRAM_HOLD_SIGNOFF ?= build/signoff/cfr125
SRAM_HOLD_LIBERTY := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib)

.PHONY: sram-input-hold

# $(call sram_hold_session,name,layout,spef)
define sram_hold_session
	@SRAM_HOLD_LAYOUT=$(2) SRAM_HOLD_SPEF=$(3) SRAM_HOLD_MODE=func SRAM_HOLD_TABLE=$(SRAM_HOLD_DIR)/$(1).tsv \
		$(call layout,scripts/sram_input_hold.tcl,$(SRAM_HOLD_DIR)/$(1).log) || { \
		tail -5 $(SRAM_HOLD_DIR)/$(1).log; echo "sram-input-hold: FAIL (see $(SRAM_HOLD_DIR)/$(1).log)"; exit 1; }
endef

sram-input-hold: LAYOUT_THREADS := 4
sram-input-hold:
	@for file in $(FLOW_DIR)/global_route.odb $(FLOW_DIR)/final.odb $(SRAM_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef; do \
		test -f $$file || { echo "sram-input-hold: FAIL (no $$file)"; exit 1; }; \
	done
	@test -n "$(SRAM_HOLD_LIBERTY)" || { echo "sram-input-hold: FAIL (no SRAM Liberty at the fast corner)"; exit 1; }
	@mkdir -p $(SRAM_HOLD_DIR)
	$(call sram_hold_session,estimate,$(FLOW_DIR)/global_route.odb,)
	$(call sram_hold_session,extracted,$(FLOW_DIR)/final.odb,$(SRAM_HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef)
	$(PYTHON) scripts/sram_input_hold.py --estimate $(SRAM_HOLD_DIR)/estimate.tsv \
		--extracted $(SRAM_HOLD_DIR)/extracted.tsv --liberty $(SRAM_HOLD_LIBERTY) --pins $(SRAM_HOLD_DIR)/pins.tsv
