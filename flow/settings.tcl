# design
set design cfr
set kit $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pulse_buffer_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set prototype_master RM_IHPSG13_1P_512x16_c2_bm_bist
set sram_masters [list $pulse_buffer_master $prototype_master]
set slow_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set fast_libs [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit/libs.ref/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set sdc_file constraints/cfr.sdc

# floorplan
set die_width 3040.0
set die_height 1900.0
set core_margin 15.0
set site CoreSite
set target_utilization 56.0
set utilization_tolerance 1.0

# macro placement
set macro_halo 20.0
set buffer_spacing 30.0
set north_channel 100.0
set clock_channel 80.0
set scan_channel 100.0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set top_signal_layer Metal5
set tracks {
    Metal1 0.0 0.48 0.0 0.42
    Metal2 0.0 0.48 0.0 0.42
    Metal3 0.0 0.48 0.0 0.42
    Metal4 0.0 0.48 0.0 0.42
    Metal5 0.0 0.48 0.0 0.42
    TopMetal1 1.64 2.28 1.64 2.28
}

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set clock_pin_offset 30.0
set reset_pin_offset 40.0
set pin_places flow/pin_places.txt

# power grid
set rail_width 0.44
set strap_metal5_width 2.2
set strap_metal5_pitch 75.6
set strap_metal5_offset 18.9
set strap_topmetal1_width 6.0
set strap_topmetal1_pitch 100.0
set strap_topmetal1_offset 25.0

# scan
set scan_chain_count 8
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set synchronizer_pattern *u_reset_sync*

# spare cells for fixes in metal alone (specification, Spare cells)
# One group: the gates, a strong buffer, two flops with reset and a delay cell for a fix's hold, in two rows;
# every input on a tie cell of the group, at most spare_tie_fanout inputs to a tie net. Groups stand on an even
# grid at the pitch below, and extra ones at the control units' anchors.
set spare_prefix spare_
set spare_rows {
    {sg13g2_dfrbp_1 sg13g2_dfrbp_1 sg13g2_dlygate4sd3_1 sg13g2_buf_4 sg13g2_tielo sg13g2_tielo}
    {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand3_1 sg13g2_tiehi sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor3_1
     sg13g2_inv_1 sg13g2_inv_1 sg13g2_tielo sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1
     sg13g2_o21ai_1 sg13g2_tielo}
}
set spare_tie_high_masters {sg13g2_nand2_1 sg13g2_nand3_1}
set spare_tie_fanout 8
set spare_pitch {300.0 220.0}
set spare_anchors flow/spare_anchors.txt
set spare_search 150.0

# placement
set place_density 0.68
set place_seed 1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set thread_count 8
set output_register_ports {cout_tdata* cout_tvalid}

# clock tree
set clock_gate_master sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_16
set trunk_spacing 400.0
set clock_fanout 8
# The SRAM clock pins lead their read registers by this window at the slow corner, because the macros' read
# takes about 7.8 ns with derates. It leaves 0.2 to 0.35 ns of read setup slack.
set sram_clock_lead {0.8 0.95}
set sram_branch_spacing 1000.0
set sram_branch_drivers {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4}
set sram_lead_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# hold repair: delay cells, the specification's uncertainty, and more at the SRAM inputs only
# The margin is the most by which the global route estimate overstates an SRAM input's hold slack, beyond the
# slack it has without hold cells, against sign-off's fast extraction (0.046 ns on release 2.0's layout).
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set hold_uncertainty 0.05
set hold_margin 0.05
# Only endpoints that miss are repaired. At zero the repair also pads endpoints that meet hold narrowly, which
# the uncertainty above already covers.
set hold_repair_margin -0.001

# routing stages
set route_adjustment 0.3
set route_setup_floor -0.05
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# repair on the routed layout
set eco_setup_margin 0.2

# chip supply straps over the block, as the integration notes give them
set chip_strap_width 2.2
set chip_strap_pitch 75.6
set chip_strap_vdd_offset 18.9
set chip_strap_vss_offset 56.7
