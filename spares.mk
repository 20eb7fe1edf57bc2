# spare map of the routed layout: the floorplan's spares unchanged, their ties, and each register's nearest group
SPARES_DIR := build/spares
SPARE_MAP_OUT ?= $(SPARES_DIR)/spare_map.rst
SPARE_SOURCE ?=
SPARE_FAULT := tests/cases/spares_moved_resized.sed

.PHONY: spare-map spare-map-fails
spare-map: $(CHECK_LAYOUT_DIR)/final.def
	@mkdir -p $(SPARES_DIR)
	$(PYTHON) scripts/spare_map.py --settings flow/settings.tcl --floorplan $(CHECK_LAYOUT_DIR)/floorplan.def \
		--final $< --out $(SPARE_MAP_OUT) --source "$(SPARE_SOURCE)"

# one spare moved and one resized must both be found
spare-map-fails: $(CHECK_LAYOUT_DIR)/final.def
	@mkdir -p $(SPARES_DIR)
	@sed -E -f $(SPARE_FAULT) $< > $(SPARES_DIR)/faulty.def
	@$(PYTHON) scripts/spare_map.py --settings flow/settings.tcl --floorplan $(CHECK_LAYOUT_DIR)/floorplan.def \
		--final $(SPARES_DIR)/faulty.def > $(SPARES_DIR)/faulty.log 2>&1; status=$$?; \
	if [ $$status = 1 ] && grep -q "^FAIL spare_g000_a21oi_1_0 was sg13g2_a21oi_1 at" $(SPARES_DIR)/faulty.log \
		&& grep -q "^FAIL spare_g001_buf_4_0 was sg13g2_buf_4 at .*, now sg13g2_buf_8 at" $(SPARES_DIR)/faulty.log; then \
		grep -h "^FAIL" $(SPARES_DIR)/faulty.log; \
		echo "spare-map-fails: PASS (the map fails on $(SPARE_FAULT)'s moved and resized spares)"; \
	else \
		cat $(SPARES_DIR)/faulty.log; \
		echo "spare-map-fails: FAIL (exit $$status where a moved and a resized spare were due)"; exit 1; \
	fi
