# $(call compare_sim,files,log,plusargs): the working RTL beside release 2.0's, with the kit's functional SRAM models
# Registers start at zero, as in the sign-off simulator.
compare_sim = poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --x-initial 0 -DFUNCTIONAL \
	-G GENERATORS=$(NUM_GEN) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(1) --top compare_release_tb --seed 1 $(3) \
	> $(2) 2>&1
