# Test of the hand-off views: the chip drives and loads every block pin through a chip pin, with the block's port
# budgets of mode func outside it. The budgets count from the block's mean clock arrival, which the block's own
# timing of the same corner measures at the register that its SDC names, midway between early and late.
set arrival $::env(CHIP_VIEWS_CLOCK_ARRIVAL)

# clk
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set composite_inputs [get_ports {cin_tdata[*] cin_tvalid cout_tready}]
set composite_outputs [get_ports {cin_tready cout_tdata[*] cout_tvalid}]
set packet_inputs [get_ports {pkt_tdata[*] pkt_tvalid pkt_tlast burst_strobe}]
set packet_outputs [get_ports pkt_tready]
set status_outputs [get_ports {stat_*}]
set test_inputs [get_ports {rst_n scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# loads and drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $composite_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $packet_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $test_inputs
set_load 0.010 $composite_outputs
set_load 0.020 $packet_outputs
set_load 0.020 $status_outputs
set_load 0.020 $test_outputs

# composite stream
set_input_delay -clock clk -max [expr {$arrival + 3.6}] $composite_inputs
set_input_delay -clock clk -min [expr {$arrival + 0.0}] $composite_inputs
set_output_delay -clock clk -max [expr {4.5 - $arrival}] $composite_outputs
set_output_delay -clock clk -min [expr {0.0 - $arrival}] $composite_outputs

# packet port and burst strobe
set_input_delay -clock clk -max [expr {$arrival + 4.9}] $packet_inputs
set_input_delay -clock clk -min [expr {$arrival + 0.0}] $packet_inputs
set_output_delay -clock clk -max [expr {4.9 - $arrival}] $packet_outputs
set_output_delay -clock clk -min [expr {0.0 - $arrival}] $packet_outputs

# status
set_output_delay -clock clk -max [expr {4.0 - $arrival}] $status_outputs
set_output_delay -clock clk -min [expr {0.0 - $arrival}] $status_outputs

# reset and scan ports
set_input_delay -clock clk -max [expr {$arrival + 4.9}] $test_inputs
set_input_delay -clock clk -min [expr {$arrival + 0.0}] $test_inputs
set_output_delay -clock clk -max [expr {4.0 - $arrival}] $test_outputs
set_output_delay -clock clk -min [expr {0.0 - $arrival}] $test_outputs
