VIEWS_DIR ?= build/views
# the routed layout that the views are written from, the flow's own unless named
VIEWS_LAYOUT ?= $(FLOW_DIR)
VIEWS := cfr.lef cfr_slow.lib cfr_fast.lib cfr.v cfr.spef cfr.sdc cfr.gds
VIEWS_INPUTS := $(VIEWS_LAYOUT)/final.def $(SDC) flow/settings.tcl flow/views.tcl

.PHONY: views views-fails
views: $(VIEWS_DIR)/manifest.txt

# abstract, netlist and func constraints, then the timing model of each corner, one session after another
$(addprefix $(VIEWS_DIR)/,cfr.lef cfr.v cfr.sdc cfr_slow.lib cfr_fast.lib) &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@for part in abstract slow fast; do \
		echo "views: $$part"; \
		FLOW_DIR=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=$$part $(call layout,flow/views.tcl,$(VIEWS_DIR)/logs/$$part.log) \
			|| { tail -20 $(VIEWS_DIR)/logs/$$part.log; exit 1; }; \
	done

# extracted parasitics and layout as the flow wrote them
$(VIEWS_DIR)/cfr.spef: $(VIEWS_LAYOUT)/final.def
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_LAYOUT)/final.spef $@
$(VIEWS_DIR)/cfr.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The checks read the DEF, the abstract and both models in one pass. A model keeps its early delays in the timing
# groups with an sdf_cond, so clock-to-output is taken from the other group, at the first entry of its table (the
# smallest clock slew and load). scan_mode is held at 0 in the models, so it alone has no arc.
define views_sanity
function fail(message) { print "views: FAIL " message; failed = 1 }

/^UNITS DISTANCE/ { unit = $$4 }
/^DIEAREA/ { die = ($$7 - $$3) / unit " x " ($$8 - $$4) / unit }
/^PINS/ { def_pins = $$2 }
/^ *- .* \+ NET / && !/USE (POWER|GROUND)/ {
    for (field = 1; field < NF; field++)
        if ($$field == "DIRECTION") direction["def", $$2] = tolower($$(field + 1))
    ports++
}
/^END PINS/ { nextfile }

/^  SIZE / { size = $$2 " x " $$4 }
/^  PIN / { lef_pins++ }

FNR == 1 && FILENAME ~ /\.lib$$/ { corner = FILENAME; sub(/.*_/, "", corner); sub(/\.lib$$/, "", corner) }
/^  cell \(/ { split($$0, part, "\""); cell[corner] = part[2] }
/^    bus\(/ { pin = "" }
/^    pin\(/ { split($$0, part, "\""); pin = part[2]; pins[corner]++ }
/^      direction :/ { direction[corner, pin] = $$3; sub(/;/, "", direction[corner, pin]) }
/^      clock : true/ { clock[corner, pin] = 1 }
/^      timing\(\)/ { late = 1; type = "" }
/^        sdf_cond/ { late = 0 }
/^        timing_type :/ { type = $$3; arcs[corner, pin] = arcs[corner, pin] " " type }
/^        cell_rise\(/ && late && type == "rising_edge;" {
    getline
    split($$0, part, /[(",]/)
    output_delay[corner, pin] = part[3]
}

END {
    print "views: LEF size " size " um, die " die " um"
    if (size != die) fail("LEF size is not the die")
    print "views: LEF pins " lef_pins ", DEF ports " def_pins
    if (lef_pins != def_pins) fail("LEF pins and DEF ports differ")

    for (corner_index = 1; corner_index <= 2; corner_index++) {
        corner = corner_index == 1 ? "slow" : "fast"
        inputs = checked_inputs = outputs = checked_outputs = 0
        if (cell[corner] != "cfr") fail(corner " model has no cell cfr")
        if (pins[corner] != ports) fail(corner " model has " pins[corner] " pins for " ports " signal ports")
        if (!clock[corner, "clk"]) fail(corner " model has no clock pin clk")
        for (key in direction) {
            split(key, name, SUBSEP)
            if (name[1] != "def") continue
            port = name[2]
            if (!((corner, port) in direction)) {
                fail(corner " model has no pin " port)
            } else if (direction[corner, port] != direction[key]) {
                fail(corner " model: " port " is " direction[corner, port] ", the DEF says " direction[key])
            } else if (direction[key] == "input" && port != "clk" && port != "scan_mode") {
                inputs++
                if (arcs[corner, port] ~ /setup_rising/ && arcs[corner, port] ~ /hold_rising/) checked_inputs++
                else fail(corner " model: " port " has no setup or no hold arc")
            } else if (direction[key] == "output") {
                outputs++
                if ((corner, port) in output_delay) checked_outputs++
                else fail(corner " model: " port " has no clock-to-output arc")
            }
        }
        print "views: " corner " model, cell " cell[corner] ", " pins[corner] " pins, setup and hold at " checked_inputs " of " inputs " inputs, clock-to-output at " checked_outputs " of " outputs " outputs"
    }

    slowest = ""
    slower = 0
    for (key in direction) {
        split(key, name, SUBSEP)
        if (name[1] != "def" || direction[key] != "output") continue
        port = name[2]
        if (output_delay["fast", port] + 0 >= output_delay["slow", port] + 0) slower++
        if (slowest == "" || output_delay["slow", port] + 0 > output_delay["slow", slowest] + 0) slowest = port
    }
    print "views: clock-to-output of " slowest ", slow " output_delay["slow", slowest] " ns, fast " output_delay["fast", slowest] " ns"
    if (slower) fail(slower " outputs have no shorter clock-to-output at the fast corner")
    exit failed
}
endef

# each view present and sane, then its size and hash
$(VIEWS_DIR)/manifest.txt: private export VIEWS_SANITY = $(views_sanity)
$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS))
	@rm -f $@
	@for file in $(VIEWS); do test -s $(VIEWS_DIR)/$$file || { echo "views: FAIL $$file missing or empty"; exit 1; }; done
	@awk "$$VIEWS_SANITY" $(VIEWS_LAYOUT)/final.def $(VIEWS_DIR)/cfr.lef $(VIEWS_DIR)/cfr_slow.lib $(VIEWS_DIR)/cfr_fast.lib
	@cd $(VIEWS_DIR) && { \
		printf '%-14s %11s  %s\n' file bytes sha256; \
		for file in $(VIEWS); do \
			printf '%-14s %11s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; \
	} > manifest.txt
	cat $@

# the same checks on a set whose fast model is a copy of the slow one must fail
views-fails: private export VIEWS_SANITY = $(views_sanity)
views-fails: $(VIEWS_DIR)/manifest.txt
	@mkdir -p $(VIEWS_DIR)/bad
	@cp $(VIEWS_DIR)/cfr_slow.lib $(VIEWS_DIR)/bad/cfr_slow.lib
	@cp $(VIEWS_DIR)/cfr_slow.lib $(VIEWS_DIR)/bad/cfr_fast.lib
	@! awk "$$VIEWS_SANITY" $(VIEWS_LAYOUT)/final.def $(VIEWS_DIR)/cfr.lef $(VIEWS_DIR)/bad/cfr_slow.lib \
		$(VIEWS_DIR)/bad/cfr_fast.lib > $(VIEWS_DIR)/bad/sanity.log
	@grep "FAIL .* outputs have no shorter clock-to-output at the fast corner" $(VIEWS_DIR)/bad/sanity.log
	@echo "views-fails: PASS (the view checks fail on a fast model that is the slow one)"
