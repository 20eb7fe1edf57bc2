# $(call gate_open_sim,files,log): the locked bench's workload run under the open-cycle watch, with the kit's
# functional SRAM models
# Registers start at zero, as in the sign-off simulator.
gate_open_sim = poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --x-initial 0 -DFUNCTIONAL \
	$(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(1) --top gate_open_tb --seed 1 +test=workload > $(2) 2>&1
