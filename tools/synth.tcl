array set arg {num_gen 8 threads 8}
array set arg $argv
foreach key {rtl sdc netlist reports} {
    if {![info exists arg($key)]} {
        error "synth.tcl: $key is not given"
    }
}
file mkdir $arg(reports)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

set_thread_count $arg(threads)

# libraries, slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# cells
# plain flops only: the layout swaps in their scan twins after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and their polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# design
read_rtl -top cfr -parameter NUM_GEN=$arg(num_gen) {*}$arg(rtl)
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -stages $arg(reports)/stages

# reports
report_results > $arg(reports)/results.rpt
report_cell_usage > $arg(reports)/cells.rpt
report_design_area > $arg(reports)/area.rpt
report_checks -path_count 20 > $arg(reports)/paths.rpt
report_memories > $arg(reports)/memories.rpt

write_netlist $arg(netlist)
