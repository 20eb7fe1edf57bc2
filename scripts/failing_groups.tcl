source flow/settings.tcl
set layout_db $::env(GROUPS_DB)
set table_path $::env(GROUPS_TABLE)
set limit 20000
set slack_limit [expr {[info exists ::env(GROUPS_SLACK)] ? $::env(GROUPS_SLACK) : 0.0}]

# slow corner, mode func, wires estimated from the placement
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_db
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(GROUPS_PROPAGATED)] && $::env(GROUPS_PROPAGATED)} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# every end point with setup slack below the limit, its worst path
set ends [find_timing_paths -path_delay max -slack_max $slack_limit -group_path_count $limit -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] >= $limit} {
    error "failing_groups.tcl: $limit or more failing end points, the table would be cut"
}
set table [open $table_path w]
puts $table "# layout $layout_db"
puts $table "# corner slow, mode func, propagated [expr {[info exists ::env(GROUPS_PROPAGATED)] ? $::env(GROUPS_PROPAGATED) : 0}]"
puts $table "# worst [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
puts $table "start\tend\tslack_ns\tcells\tlength_um"
foreach end $ends {
    set points [$end points]
    set start_pin [[lindex $points 0] pin]
    set end_pin [$end pin]
    set instances {}
    set length 0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set xy [pin_xy $pin]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $previous 0]) + abs([lindex $xy 1] - [lindex $previous 1])}]
        }
        set previous $xy
        if {![$pin is_top_level_port]} {
            dict set instances [get_full_name [$pin instance]] 1
        }
    }
    set cells [expr {max(0, [dict size $instances] - 2)}]
    puts $table [format "%s\t%s\t%.4f\t%d\t%.0f" [get_full_name $start_pin] [get_full_name $end_pin] \
        [expr {[$end slack] * 1e9}] $cells [expr {$length / double($dbu)}]]
}
close $table
puts "failing groups: [llength $ends] failing end points written to $table_path"
