VIEWS_DIR ?= build/views
CHIP_VIEWS_DIR := build/chip_views
CHIP_VIEWS_FAULT := tests/cases/chip_views_bad_abstract.py
CHIP_VIEWS_MODEL_FAULT := tests/cases/chip_views_bad_model.py
CHIP_VIEWS_SUPPLY_FAULT := tests/cases/chip_views_bad_supply.py

.PHONY: chip-views chip-views-fails

# The chip test runs one layout session after another, on 4 threads.
chip-views chip-views-fails: LAYOUT_THREADS = 4

# $(call chip_views_run,views folder,work folder): the block's views placed in a chip, one summary line per item.
# Each item runs even when an earlier one failed, and an item without its summary line fails.
define chip_views_run
	rm -rf $(2); mkdir -p $(2)/logs; \
	session() { \
		log=$(2)/logs/$$1$${2:+_$$2}.log; \
		VIEWS_DIR=$(1) CHIP_VIEWS_DIR=$(2) CHIP_VIEWS_PART=$$1 CHIP_VIEWS_CORNER=$$2 \
			$(call layout,scripts/chip_views.tcl,$$log) || echo "the layout tool stopped with exit $$?" >> $$log; \
	}; \
	session layout; \
	for item in floorplan grid route; do \
		grep -m 1 "^$$item: \(PASS\|FAIL\)" $(2)/logs/layout.log \
			|| echo "$$item: FAIL (no result, see $(2)/logs/layout.log)"; \
	done > $(2)/summary.txt; \
	for corner in slow fast; do \
		session block $$corner; \
		session chip $$corner; \
		$(PYTHON) scripts/chip_views_timing.py --chip $(2)/chip_$$corner.tsv --block $(2)/block_$$corner.tsv \
			--sdc $(1)/cfr.sdc --corner $$corner > $(2)/timing_$$corner.txt 2>&1; \
		grep -m 1 "^timing $$corner: \(PASS\|FAIL\) " $(2)/timing_$$corner.txt \
			|| echo "timing $$corner: FAIL (no result, see $(2)/timing_$$corner.txt)"; \
	done >> $(2)/summary.txt; \
	$(KLAYOUT_PYTHON) flow/gds.py --def $(2)/chip.def --map $(KIT)/libs.tech/klayout/tech/sg13g2.map \
		--lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		$(1)/cfr.lef --cells $(1)/cfr.gds --top chip_views_top --out $(2)/chip.gds > $(2)/logs/gds.log 2>&1; \
	$(KLAYOUT_PYTHON) scripts/chip_views_gds.py --gds $(2)/chip.gds --def $(2)/chip.def --block-gds $(1)/cfr.gds \
		--layers $(KIT_LAYERS) --top chip_views_top --instance u_cfr >> $(2)/logs/gds.log 2>&1; \
	{ grep -m 1 "^gds: \(PASS\|FAIL\) " $(2)/logs/gds.log || echo "gds: FAIL (no result, see $(2)/logs/gds.log)"; } \
		>> $(2)/summary.txt; \
	cat $(2)/summary.txt; \
	failed=$$(sed -n 's/^\([a-z]*\( slow\| fast\)\?\): FAIL.*/\1/p' $(2)/summary.txt | paste -sd, | sed 's/,/, /g'); \
	if [ $$(grep -c ": \(PASS\|FAIL\) " $(2)/summary.txt) -ne 6 ]; then failed="$${failed:+$$failed, }summary"; fi; \
	if [ -n "$$failed" ]; then echo "chip-views: FAIL ($$failed)" | tee -a $(2)/summary.txt; exit 1; fi; \
	echo "chip-views: PASS" | tee -a $(2)/summary.txt
endef

# the hand-off views in a chip: floorplan, supply straps, routes to every pin, timing at both corners, GDS
chip-views:
	@$(call chip_views_run,$(VIEWS_DIR),$(CHIP_VIEWS_DIR)/check)

# The same check on views with three faults must fail on each of them and pass the rest: an abstract with one
# signal input moved inside the block, under the obstruction (the floorplan and the route fail on that pin), and
# without one shape of its VDD pin (the GDS check finds that strap of the block without a via of the chip; the grid
# item, which reads the abstract, cannot see it), and a slow model without the setup arc of another input (the slow
# timing fails on that pin).
chip-views-fails:
	@rm -rf $(CHIP_VIEWS_DIR)/bad; mkdir -p $(CHIP_VIEWS_DIR)/bad/views
	@$(PYTHON) $(CHIP_VIEWS_FAULT) --lef $(VIEWS_DIR)/cfr.lef --out $(CHIP_VIEWS_DIR)/bad/moved_pin.lef \
		> $(CHIP_VIEWS_DIR)/bad/moved_pin.txt
	@$(PYTHON) $(CHIP_VIEWS_SUPPLY_FAULT) --lef $(CHIP_VIEWS_DIR)/bad/moved_pin.lef \
		--out $(CHIP_VIEWS_DIR)/bad/views/cfr.lef > $(CHIP_VIEWS_DIR)/bad/dropped_strap.txt
	@$(PYTHON) $(CHIP_VIEWS_MODEL_FAULT) --lib $(VIEWS_DIR)/cfr_slow.lib --out $(CHIP_VIEWS_DIR)/bad/views/cfr_slow.lib \
		--skip $$(cat $(CHIP_VIEWS_DIR)/bad/moved_pin.txt) > $(CHIP_VIEWS_DIR)/bad/arc_pin.txt
	@for file in cfr_fast.lib cfr.v cfr.spef cfr.sdc cfr.gds; do \
		ln -s $(abspath $(VIEWS_DIR))/$$file $(CHIP_VIEWS_DIR)/bad/views/$$file; \
	done
	@pin=$$(cat $(CHIP_VIEWS_DIR)/bad/moved_pin.txt); arc=$$(cat $(CHIP_VIEWS_DIR)/bad/arc_pin.txt); \
	strap=$$(cat $(CHIP_VIEWS_DIR)/bad/dropped_strap.txt); log=$(CHIP_VIEWS_DIR)/bad/check.log; \
	( $(call chip_views_run,$(CHIP_VIEWS_DIR)/bad/views,$(CHIP_VIEWS_DIR)/bad/check) ) > $$log 2>&1; status=$$?; \
	grep -h "^[a-z -]*: \(PASS\|FAIL\)" $$log; \
	if [ $$status -ne 0 ] && grep -q "^chip-views: FAIL (floorplan, route, timing slow, gds)$$" $$log \
		&& grep -qF "floorplan: FAIL (pin $$pin lies 100.00 um inside" $$log \
		&& grep -q "^route: FAIL ([0-9]* router violations on $$(echo $$pin | sed 's/[][]/\\&/g')[;,]" $$log \
		&& grep -qF "timing slow: FAIL (no setup check at 1 pins ($$arc);" $$log \
		&& grep -qF "gds: FAIL (1 of the block's" $$log \
		&& grep -qF "straps without a TopVia2 cut of the chip, first at x = $$strap um in the block)" $$log; then \
		echo "chip-views-fails: PASS (the check fails on the views that $(CHIP_VIEWS_FAULT), $(CHIP_VIEWS_SUPPLY_FAULT) and $(CHIP_VIEWS_MODEL_FAULT) make: on pin $$pin in the floorplan and the route, on the VDD strap at x = $$strap um in the GDS, on the setup arc of $$arc in the slow timing, and nowhere else)"; \
	else \
		echo "chip-views-fails: FAIL (exit $$status where misses of pin $$pin in the floorplan and the route, of the VDD strap at x = $$strap um in the GDS and of $$arc in the slow timing alone were due, see $$log)"; \
		exit 1; \
	fi
