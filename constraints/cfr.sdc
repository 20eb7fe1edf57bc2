source /opt/signoff/sdc.tcl

# mode
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "cfr.sdc: unknown mode $mode"
}

# clk
set period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$mode eq "func"} {
    # scan is idle in functional operation, so shift paths and the reset bypass are not timed at 125 MHz
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
    # the tester holds shift and test mode for the whole shift, so only the chains and the reset bypass are timed
    set_case_analysis 1 [get_ports {scan_en scan_mode}]
}
# synthesis and layout leave scan_en and scan_mode free, so that shift paths get hold repair too
if {$mode eq "layout"} {
    # scan_mode is static in both modes, so its own paths (the SRAM enables' gating and the reset bypass's select)
    # meet no edge; left timed, they race the SRAMs' early clock at the functional period and draw repair
    set_false_path -from [get_ports scan_mode]
    # rst_n's setup paths here are the bypass's, which scan shift times at 25 MHz, and the synchronizer's, which
    # the mode func times; at the functional period the bypass to the east edge's registers drew repair
    set_false_path -setup -from [get_ports rst_n]
}

# port groups
set composite_inputs [get_ports {cin_tdata[*] cin_tvalid cout_tready}]
set composite_outputs [get_ports {cin_tready cout_tdata[*] cout_tvalid}]
set packet_inputs [get_ports {pkt_tdata[*] pkt_tvalid pkt_tlast burst_strobe}]
set packet_outputs [get_ports pkt_tready]
set status_outputs [get_ports {stat_*}]
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# loads and drivers
# The block's timing views are written without the drivers, since a model would carry the clock driver's delay
# into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $composite_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $packet_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
}
if {$mode eq "shift"} {
    set_load 0.020 $composite_outputs
} else {
    set_load 0.010 $composite_outputs
}
set_load 0.020 $packet_outputs
set_load 0.020 $status_outputs
set_load 0.020 $test_outputs

set outside [at_mean_arrival clk]

if {$mode eq "shift"} {

    # every port in scan shift
    foreach group [list $composite_inputs $packet_inputs $test_inputs] {
        set_input_delay {*}$outside -max 10.0 $group
        set_input_delay {*}$outside -min 0.0 $group
    }
    foreach group [list $composite_outputs $packet_outputs $status_outputs $test_outputs] {
        set_output_delay {*}$outside -max 10.0 $group
        set_output_delay {*}$outside -min 0.0 $group
    }

} else {

    # composite stream, upconverter and predistorter adjacent
    set_input_delay {*}$outside -max 3.6 $composite_inputs
    set_input_delay {*}$outside -min 0.0 $composite_inputs
    set_output_delay {*}$outside -max 4.5 $composite_outputs
    set_output_delay {*}$outside -min 0.0 $composite_outputs

    # packet port and burst strobe, controller across the die
    set_input_delay {*}$outside -max 4.9 $packet_inputs
    set_input_delay {*}$outside -min 0.0 $packet_inputs
    set_output_delay {*}$outside -max 4.9 $packet_outputs
    set_output_delay {*}$outside -min 0.0 $packet_outputs

    # status
    set_output_delay {*}$outside -max 4.0 $status_outputs
    set_output_delay {*}$outside -min 0.0 $status_outputs

    # reset and scan ports
    set_input_delay {*}$outside -max 4.9 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs
    set_output_delay {*}$outside -max 4.0 $test_outputs
    set_output_delay {*}$outside -min 0.0 $test_outputs

}
