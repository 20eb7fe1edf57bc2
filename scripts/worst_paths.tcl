source flow/settings.tcl
set layout_dir $::env(WORST_PATHS_LAYOUT)
set corner $::env(WORST_PATHS_CORNER)
set mode $::env(WORST_PATHS_MODE)
set check $::env(WORST_PATHS_CHECK)
set path_count 10
if {$corner ni {slow fast} || $mode ni {func shift} || $check ni {setup hold}} {
    error "worst_paths.tcl: corner $corner, mode $mode and check $check must be slow or fast, func or shift, setup or hold"
}
set delay [expr {$check eq "setup" ? "max" : "min"}]

# one corner and one mode, extracted wires
define_corners $corner
foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
}
read_db $layout_dir/final.odb
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner $corner $layout_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]

# A SPEF from another layout leaves most drivers unannotated, so more than a few stop the script below.
with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "worst_paths.tcl: no annotation report"
}
set driver_count [llength [get_pins -hierarchical -filter "direction == output"]]

# location of a pin or port in dbu
proc pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "worst_paths.tcl: [get_full_name $pin] has no shape"
    }
    return [list $x $y]
}

# loads on the net that a pin drives
proc fanout {pin} {
    if {[$pin is_top_level_port]} {
        set net [[sta::sta_to_db_port [$pin port]] getNet]
    } else {
        set net [[sta::sta_to_db_pin $pin] getNet]
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

# arrival of the launching clock at the start point's clock pin, or at the pin that a port's delay refers to
proc launch_clock_arrival {end} {
    global delay
    set start_pin [[lindex [$end points] 0] pin]
    with_output_to_variable text {
        report_checks -through $start_pin -to [$end pin] -path_delay $delay -format json
    }
    set first [string first {"source_clock_path"} $text]
    set last [string first {"source_path"} $text]
    set start [get_full_name $start_pin]
    if {![regexp {"startpoint": "([^"]*)"} $text -> reported] || $reported ne $start} {
        error "worst_paths.tcl: the report to [get_full_name [$end pin]] starts elsewhere than $start"
    }
    if {$first < 0 || $last < $first} {
        return ""
    }
    set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $first $last]]
    if {![llength $arrivals]} {
        return ""
    }
    return [lindex $arrivals end]
}

# drivers without extracted wire, with their net, loads, routed wire and whether every load touches the driver
with_output_to_variable annotation_text { report_parasitic_annotation -report_unannotated }
set unannotated_pins [dict create]
foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "worst_paths.tcl: unannotated driver $name is not one pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set net_name -
    set loads 0
    set wire_length -
    set touching 1
    if {$net ne "NULL"} {
        set net_name [$net getName]
        set loads [fanout $pin]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set wire_length [format %.2f [expr {[$wire getLength] / double($dbu)}]]
        }
        set driver_box [$iterm getBBox]
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set box [$load getBBox]
            if {[$box xMin] > [$driver_box xMax] || [$box xMax] < [$driver_box xMin] ||
                    [$box yMin] > [$driver_box yMax] || [$box yMax] < [$driver_box yMin]} {
                set touching 0
            }
        }
        if {[llength [$net getBTerms]]} {
            set touching 0
        }
    }
    dict set unannotated_pins [get_full_name $pin] [list [get_property [$pin instance] ref_name] $net_name $loads \
        $wire_length $touching]
}
if {[dict size $unannotated_pins] != $unannotated + $partial} {
    error "worst_paths.tcl: [dict size $unannotated_pins] unannotated drivers listed, [expr {$unannotated + $partial}] counted"
}

# outputs with no net, such as the spare cells', have no wire to extract, so only drivers of a net count here
set open_outputs 0
dict for {name fields} $unannotated_pins {
    if {[lindex $fields 1] eq "-"} {
        incr open_outputs
    }
}
if {$unannotated + $partial - $open_outputs > 0.01 * ($driver_count - $open_outputs)} {
    error "worst_paths.tcl: [expr {$unannotated + $partial - $open_outputs}] of [expr {$driver_count - $open_outputs}] drivers of a net have no extracted wires"
}

proc by_slack {a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# worst path to each endpoint, over every path group
set ends [find_timing_paths -path_delay $delay -group_path_count [expr {4 * $path_count}] -endpoint_path_count 1 \
    -sort_by_slack]
set ends [lsort -command by_slack $ends]
set seen [dict create]
set worst {}
foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend worst $end
    if {[llength $worst] == $path_count} break
}
if {[llength $worst] < $path_count} {
    error "worst_paths.tcl: [llength $worst] $check paths found, $path_count wanted"
}

# Case analysis on scan_en leaves the hold checks at the scan data pins in place, so in func mode too the worst
# hold endpoints can all be scan data pins. The worst hold to any other endpoint is noted beside them.
set other ""
if {$check eq "hold"} {
    set functional [all_outputs]
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ni {SCD SCE}} {
            lappend functional $pin
        }
    }
    set found [find_timing_paths -path_delay min -to $functional -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    set found [lsort -command by_slack $found]
    if {![llength $found]} {
        error "worst_paths.tcl: no hold path to an endpoint other than a scan data pin"
    }
    set first [lindex $found 0]
    set other [list [ns [$first slack]] [get_full_name [[lindex [$first points] 0] pin]] [get_full_name [$first pin]] \
        [llength $functional]]
}

set table [open $::env(WORST_PATHS_TABLE).new w]
foreach file {final.odb final.spef} {
    puts $table "# layout $layout_dir/$file [file size $layout_dir/$file] [clock format [file mtime $layout_dir/$file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]"
}
puts $table "# corner $corner"
puts $table "# mode $mode"
puts $table "# check $check"
puts $table "# period_ns [ns [[lindex [all_clocks] 0] period]]"
puts $table "# unannotated_drivers [expr {$unannotated + $partial}] of $driver_count"
dict for {name facts} $unannotated_pins {
    puts $table "# unannotated_driver [join [concat [list $name] $facts] \t]"
}
if {$other ne ""} {
    puts $table "# worst_other_hold [join $other \t]"
}
puts $table [join {rank group slack_ns start end arrival_ns required_ns launch_clock_ns capture_clock_ns \
    cells buffers length_um span_um cell_delay_ns wire_delay_ns start_delay_ns wire_cap_pf max_fanout longest_hop_um \
    longest_hop_delay_ns longest_hop_fanout longest_hop_driver_ns unannotated_points} \t]

set rank 0
foreach end $worst {
    incr rank
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [$end pin]

    # clock arrivals, each from its own edge
    set launch [launch_clock_arrival $end]
    set start_delay ""
    if {$launch ne "" && ![$start_pin is_top_level_port]} {
        set start_delay [expr {[[lindex $points 0] arrival] - $launch}]
    }

    # cells, wires and distance along the data path
    set cells 0
    set buffers 0
    set length 0
    set cell_delay 0.0
    set wire_delay 0.0
    set wire_cap 0.0
    set max_fanout 0
    set longest {0 0.0 0 0.0}
    set unannotated_points [dict exists $unannotated_pins [get_full_name $start_pin]]
    set driver_delay [expr {$start_delay eq "" ? 0.0 : $start_delay}]
    set previous [lindex $points 0]
    lassign [pin_location $start_pin] previous_x previous_y
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[dict exists $unannotated_pins [get_full_name $pin]]} {
            incr unannotated_points
        }
        lassign [pin_location $pin] x y
        set step [expr {[$point arrival] - [$previous arrival]}]
        set driver [$previous pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            set hop [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            set length [expr {$length + $hop}]
            set wire_delay [expr {$wire_delay + $step}]
            set loads [fanout $driver]
            set max_fanout [expr {max($max_fanout, $loads)}]
            set wire_cap [expr {$wire_cap + [[get_nets -of_objects $driver] wire_capacitance $scene $delay]}]
            if {$hop > [lindex $longest 0]} {
                set longest [list $hop $step $loads $driver_delay]
            }
        } else {
            set driver_delay $step
            set cell_delay [expr {$cell_delay + $step}]
            incr cells
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property [$pin instance] ref_name]]} {
                incr buffers
            }
        }
        set previous $point
        set previous_x $x
        set previous_y $y
    }
    lassign [pin_location $start_pin] start_x start_y
    lassign [pin_location $end_pin] end_x end_y
    set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

    puts $table [join [list $rank [$end path_group] [ns [$end slack]] [get_full_name $start_pin] [get_full_name $end_pin] \
        [ns [$end data_arrival_time]] [ns [$end data_required_time]] [expr {$launch eq "" ? "-" : [ns $launch]}] \
        [ns [$end target_clk_delay]] \
        $cells $buffers [format %.1f [expr {$length / double($dbu)}]] [format %.1f [expr {$span / double($dbu)}]] \
        [ns $cell_delay] [ns $wire_delay] [expr {$start_delay eq "" ? "-" : [ns $start_delay]}] [format %.4f [expr {$wire_cap * 1e12}]] $max_fanout \
        [format %.1f [expr {[lindex $longest 0] / double($dbu)}]] [ns [lindex $longest 1]] [lindex $longest 2] \
        [ns [lindex $longest 3]] $unannotated_points] \t]
}
puts $table "# end $rank paths"
close $table
file rename -force $::env(WORST_PATHS_TABLE).new $::env(WORST_PATHS_TABLE)
puts "worst_paths: $rank $check paths at the $corner corner in $mode mode written to $::env(WORST_PATHS_TABLE)"
