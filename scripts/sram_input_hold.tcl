source flow/settings.tcl
set layout $::env(SRAM_HOLD_LAYOUT)
set spef $::env(SRAM_HOLD_SPEF)
set mode $::env(SRAM_HOLD_MODE)
set table $::env(SRAM_HOLD_TABLE)
if {$mode ni {func shift layout}} {
    error "sram_input_hold.tcl: mode $mode must be func, shift or layout"
}

# fast corner alone, with the flow's own libraries unless others are named
if {[info exists ::env(SRAM_HOLD_LIBS)] && $::env(SRAM_HOLD_LIBS) ne ""} {
    set fast_libs $::env(SRAM_HOLD_LIBS)
}
define_corners fast
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# An empty SPEF name takes the estimate on the stored global routes, as the flow's hold repair does.
if {$spef eq ""} {
    set_extraction_rules_file $rc_rules
    estimate_parasitics -global_routing
    set wires "global route estimate"
} else {
    read_spef -corner fast $spef
    set wires "extracted, [file tail $spef]"
}

# A SPEF of another layout leaves drivers partly annotated. Drivers without any wires are allowed only off the
# SRAM paths (tie cells and open outputs).
set unannotated [dict create]
if {$spef ne ""} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "sram_input_hold.tcl: no annotation report"
    }
    if {$partial > 0} {
        error "sram_input_hold.tcl: $partial drivers are partly annotated, so $spef is of another layout"
    }
    foreach line [split $text \n] {
        if {[string match " *" $line]} {
            dict set unannotated [string map {\\ {}} [string trim $line]] 1
        }
    }
}

# data inputs of every macro
set macro_count 0
set inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            lappend inputs $pin
        }
    }
}
if {$macro_count != 10} {
    error "sram_input_hold.tcl: $macro_count macros in $layout, not 10"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

proc pin_slew {pin edge side} {
    set vertex [lindex [$pin vertices] 0]
    $vertex slew [expr {$edge eq "^" ? "rise" : "fall"}] $side
}

# The repair names its cells hold*. Delay cells placed under other names count as well.
proc is_hold_cell {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    expr {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}
}

# worst hold path into each pin
set ends [find_timing_paths -to $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
set out [open $table.new w]
puts $out [join {pin master start edge slack hold_time data_slew clock_slew arrival required clock_skew
    hold_cells delay_cells hold_delay hold_input_slew hold_masters} \t]
foreach end $ends {
    set pin [$end pin]
    set points [$end points]
    set start [[lindex $points 0] pin]
    set edge [$end end_transition]
    foreach point $points {
        if {[dict exists $unannotated [string map {\\ {}} [get_full_name [$point pin]]]]} {
            error "sram_input_hold.tcl: [get_full_name [$point pin]] on the path to [get_full_name $pin] has no extracted wires"
        }
    }

    # each hold cell's own delay, from the arrival at its input to that at its output
    set cells 0
    set delay_cells 0
    set hold_delay 0.0
    set first_slew ""
    set masters {}
    set input_arrival ""
    foreach point [lrange $points 1 end] {
        set point_pin [$point pin]
        if {[$point_pin is_top_level_port] || ![is_hold_cell $point_pin]} continue
        if {[get_property $point_pin direction] eq "input"} {
            set input_arrival [$point arrival]
            if {$first_slew eq ""} {
                set first_slew [ns [pin_slew $point_pin [$point edge] min]]
            }
        } elseif {$input_arrival ne ""} {
            set cell_master [[[sta::sta_to_db_inst [$point_pin instance]] getMaster] getName]
            incr cells
            incr delay_cells [string match sg13g2_dlygate* $cell_master]
            lappend masters $cell_master
            set hold_delay [expr {$hold_delay + [$point arrival] - $input_arrival}]
            set input_arrival ""
        }
    }
    if {$first_slew eq ""} {
        set first_slew -
    }

    set clock_pin [[$end target_clk_path] pin]
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    puts $out [join [list [get_full_name $pin] $master [get_full_name $start] [expr {$edge eq "^" ? "rise" : "fall"}] \
        [ns [$end slack]] [ns [$end margin]] [ns [pin_slew $pin $edge min]] [ns [pin_slew $clock_pin ^ max]] \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]] [ns [$end clk_skew]] \
        $cells $delay_cells [ns $hold_delay] $first_slew [expr {[llength $masters] ? [join $masters ,] : "-"}]] \t]
}
close $out
file rename -force $table.new $table

# cells of the repair in the whole layout
set hold_cells 0
set hold_delay_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        incr hold_delay_cells [string match sg13g2_dlygate* [[$inst getMaster] getName]]
    }
}
puts "sram input hold: [llength $ends] of [llength $inputs] SRAM inputs timed, $wires, mode $mode"
puts "sram input hold: libraries [join $fast_libs {, }]"
puts "sram input hold: $hold_cells hold cells in the layout, $hold_delay_cells of them delay cells"
