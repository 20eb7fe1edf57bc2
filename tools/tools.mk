SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# $(call synthesize,rtl files,netlist,report folder)
synthesize = gatesyn tools/synth.tcl rtl "$(1)" num_gen $(NUM_GEN) sdc $(SDC) netlist $(2) \
	reports $(3) threads $(SYNTH_THREADS)

# $(call synthesis_summary,log): the cell count and slack line of a synthesis log
synthesis_summary = grep -h "FLOW-040" $(1)

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it
CLOCK_TREE_OPTIONS := -max_skew 0.25

# $(call layout,script,log): one layout stage, with FLOW_DIR and NETLIST in the environment
layout = CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call simulate,file list,top,seed)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call equivalence,job file)
equivalence = eqcheck --config $(1)

# versions, for the stamps of the stages that they run
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1; laypnr -version 2>/dev/null | head -1)
