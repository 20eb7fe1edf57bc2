CHECK_THREADS ?= 8
SIM_THREADS ?= 4
EQUIV_WALL_S ?= 900

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
CHECK_CELL_MODELS := -v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check_comma := ,
check_space := $(subst ,, )
CHECK_LIBERTY_LIST := $(subst $(check_space),$(check_comma)$(check_space),$(strip $(foreach lib,$(CHECK_LIBERTY),'$(lib)')))

# $(call equiv_reference,rtl files,reference): the RTL as a flat reference without the scan outputs
equiv_reference = gatesyn ref --top cfr -G NUM_GEN=$(NUM_GEN) $(addprefix --lib ,$(CHECK_LIBERTY)) \
	--remove-port scan_out --findings $(2).findings -o $(2) $(1)

# $(call equiv_job,folder): the job file for a folder that holds in/reference.v, in/netlist.v and in/stages
equiv_job = sed -e "s|@LIBERTY@|$(CHECK_LIBERTY_LIST)|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
	-e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv_job.yaml > $(1)/job.yaml

# $(call equiv_run,folder): exit 0 alone is a proof
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with its inputs in in/.
equiv_run = (cd "$$(realpath $(1))" && eqcheck --config job.yaml > run.log 2>&1)

# $(call equiv_verdict,folder)
equiv_verdict = grep -h "Verdict:" $(1)/run.log | sed -e 's/^.*\] //' | cut -c1-160

# $(call scan_shift_sim,netlist,bench,scan flop count,macro count,log): kit cell models without timing
scan_shift_sim = poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps $(CHECK_CELL_MODELS) \
	$(1) $(2) --top scan_shift_tb --seed 1 +scan_flops=$(3) +macros=$(4) > $(5) 2>&1

# $(call reset_x_sim,rtl files,bench,log): four states, with the kit's functional SRAM models
reset_x_sim = poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
	-G GENERATORS=$(NUM_GEN) $(CHECK_SRAM_MODELS) $(CHECK_CELL_MODELS) $(1) $(2) \
	--top reset_x_tb --seed 1 > $(3) 2>&1
