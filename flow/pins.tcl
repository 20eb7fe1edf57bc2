# ports by name
proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $args"
    }
    return $names
}
set die_right $die_width
set die_top $die_height

# clock and reset at the south-west corner, in the clock channel
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_pin_offset 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list $reset_pin_offset 0] -force_to_die_boundary

# scan in the scan channel
set_io_pin_constraint -pin_names [ports scan_*] \
    -region bottom:[lindex $scan_channel_span 0]-[lindex $scan_channel_span 1]

# packet port, strobe and status in the north channel
set_io_pin_constraint -pin_names [ports pkt_* burst_strobe stat_*] \
    -region top:[lindex $north_channel_span 0]-[lindex $north_channel_span 1]

# composite in on the west edge below the delay line, out on the east edge within the band
set delay_box [$delay_line getBBox]
set west_top [expr {[$delay_box yMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names [ports cin_*] -region left:[expr {$band_y0 + $macro_halo}]-$west_top
set_io_pin_constraint -pin_names [ports cout_*] \
    -region right:[expr {$band_y0 + $macro_halo}]-[expr {$band_y1 - $macro_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
