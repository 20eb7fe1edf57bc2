# $(call gating_bench_sim,rtl files,bench,run,log): one run of the bench on RTL, with the kit's functional SRAM models
# Registers start at zero, as in the sign-off simulator, because the bench samples its first edge before the
# first rising clock edge and the reset pin starts low, so the asynchronous reset has no edge to act on.
gating_bench_sim = poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --x-initial 0 -DFUNCTIONAL \
	$(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(1) $(2) --top cfr_tb --seed 1 +test=$(3) > $(4) 2>&1
