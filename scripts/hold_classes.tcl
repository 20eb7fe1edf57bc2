source flow/settings.tcl
source flow/timing_reports.tcl
set layout_dir $::env(CHECK_LAYOUT_DIR)
set table $::env(HOLD_TABLE)

# both corners and the layout's own mode, as the hold repair saw them
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final.spef
}
set block [ord::get_db_block]

proc is_hold_buffer {name} {
    return [string match hold* $name]
}

# endpoint kind from the capturing pin
proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    set port [get_property $pin lib_pin_name]
    if {$port eq "SCD"} {
        return scan
    }
    if {$port eq "SCE"} {
        return scan_enable
    }
    return register
}

# worst hold path through each hold buffer, over both corners
set out [open $table.new w]
puts $out [join {buffer master corner slack start start_kind end end_kind clock_skew hold_time hold_buffers hold_delay data_arrival required} \t]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name]} continue
    incr count
    set output [get_pins $name/X]
    set worst ""
    foreach corner {slow fast} {
        set ends [find_timing_paths -through $output -path_delay min -scenes $corner -group_path_count 1]
        foreach end $ends {
            if {$worst eq "" || [$end slack] < [lindex $worst 1]} {
                set worst [list $end [$end slack] $corner]
            }
        }
    }
    if {$worst eq ""} {
        puts $out [join [list $name [[$inst getMaster] getName] - - - - - - - - - - - -] \t]
        continue
    }
    lassign $worst end slack corner
    set end_pin [$end pin]
    set points [$end points]
    set start [[lindex $points 0] pin]
    if {[$start is_top_level_port]} {
        set start_kind input
    } else {
        set start_kind register
    }

    # delay that the hold buffers on this path add, from each one's input to its output
    set buffers 0
    set buffer_delay 0.0
    set input_arrival ""
    foreach point $points {
        set pin [$point pin]
        if {[$pin is_top_level_port]} continue
        set owner [get_full_name [$pin instance]]
        if {![is_hold_buffer $owner]} continue
        if {[get_property $pin direction] eq "input"} {
            set input_arrival [$point arrival]
        } elseif {$input_arrival ne ""} {
            incr buffers
            set buffer_delay [expr {$buffer_delay + [$point arrival] - $input_arrival}]
            set input_arrival ""
        }
    }
    puts $out [join [list $name [[$inst getMaster] getName] $corner [format %.4f [expr {$slack * 1e9}]] \
        [get_full_name $start] $start_kind [get_full_name $end_pin] [endpoint_kind $end_pin] \
        [format %.4f [expr {[$end clk_skew] * 1e9}]] [format %.4f [expr {[$end margin] * 1e9}]] \
        $buffers [format %.4f [expr {$buffer_delay * 1e9}]] [format %.4f [expr {[$end data_arrival_time] * 1e9}]] \
        [format %.4f [expr {[$end data_required_time] * 1e9}]]] \t]
}
close $out
file rename -force $table.new $table
puts "hold classes: $count hold buffers"
