source flow/settings.tcl
source flow/timing_reports.tcl
set start $::env(START_DIR)
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} {
    read_spef -corner $corner $start/final.spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# composite output registers, and the pipeline's valid at the valid register's D pin
set data_registers {}
set register_of_bit [dict create]
set valid_register ""
foreach inst [$block getInsts] {
    if {[regexp {^cout_tdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
        lappend data_registers $inst
        dict set register_of_bit $bit $inst
    } elseif {[regexp {^cout_tvalid} [$inst getName]]} {
        set valid_register $inst
    }
}
if {[llength $data_registers] != 32 || $valid_register eq ""} {
    error "eco: [llength $data_registers] data registers and '$valid_register' as the valid register"
}
set valid_net [[$valid_register findITerm D] getNet]
set valid_source ""
foreach iterm [$valid_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set valid_source [$iterm getInst]
    }
}
if {$valid_source eq ""} {
    error "eco: no driver on [$valid_net getName]"
}

# slack of the touched end points before the change
set endpoints {}
foreach register [concat $data_registers [list $valid_register]] {
    lappend endpoints "[$register getName]/D"
}
proc worst_endpoint {endpoints corner kind} {
    set worst ""
    set worst_slack 1e9
    foreach pin_name $endpoints {
        set path [find_timing_paths -to [get_pins $pin_name] -path_delay $kind -scenes $corner]
        if {$path eq ""} {
            error "eco: no $kind path to $pin_name at $corner"
        }
        set slack [get_property $path slack]
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst $pin_name
        }
    }
    return [list $worst $worst_slack]
}
proc endpoint_slacks {corner kind} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}
set before [dict create]
set all_before [dict create]
foreach corner {slow fast} {
    foreach kind {max min} {
        dict set before $corner $kind [worst_endpoint $endpoints $corner $kind]
        dict set all_before $corner $kind [endpoint_slacks $corner $kind]
    }
}

# every start cell's master and place, and every net's pins, before the change
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    dict set pins_before [$net getName] [lsort $pins]
}

remove_fillers
global_route -start_incremental

# registers in groups of at most eight along x, cut where two neighbours lie over 100 um apart
set by_x {}
foreach register $data_registers {
    lappend by_x [list [lindex [$register getLocation] 0] $register]
}
set runs {}
set run {}
set last_x ""
foreach entry [lsort -integer -index 0 $by_x] {
    lassign $entry x register
    if {$last_x ne "" && $x - $last_x > 100 * $dbu} {
        lappend runs $run
        set run {}
    }
    lappend run $register
    set last_x $x
}
lappend runs $run
set groups {}
foreach run $runs {
    set count [expr {([llength $run] + 7) / 8}]
    set size [expr {([llength $run] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $run]} {incr first $size} {
        lappend groups [lrange $run $first [expr {$first + $size - 1}]]
    }
}

# new cells start on their target; the legalizer then moves only them
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set branch_master [[ord::get_db] findMaster sg13g2_buf_2]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_4]
set new_cells {}
proc add_cell {master name x y} {
    global block new_cells
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}
proc add_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

# trunk buffer beside the valid source
lassign [$valid_source getLocation] source_x source_y
set trunk [add_cell $trunk_master cout_valid_trunk $source_x $source_y]
[$trunk findITerm A] connect $valid_net
set trunk_net [add_net cout_valid_to_branches]
[$trunk findITerm X] connect $trunk_net

# The trunk and branches run beside the output registers' long Q nets, so they keep three times the spacing,
# which keeps their coupling off the clock-to-output.
create_ndr -name cout_valid_trunk_spacing -spacing *3
assign_ndr -ndr cout_valid_trunk_spacing -net cout_valid_to_branches

# one branch buffer at the centre of each group, one AND gate beside each register's D pin
set group_index 0
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach register $group {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    set branch [add_cell $branch_master cout_valid_branch_$group_index \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    [$branch findITerm A] connect $trunk_net
    set branch_net [add_net cout_valid_to_gates_$group_index]
    assign_ndr -ndr cout_valid_trunk_spacing -net cout_valid_to_gates_$group_index
    [$branch findITerm X] connect $branch_net

    foreach register $group {
        regexp {cout_tdata\\?\[([0-9]+)\\?\]} [$register getName] -> bit
        set d_pin [$register findITerm D]
        set data_net [$d_pin getNet]
        lassign [$register getLocation] x y
        set gate [add_cell $and_master cout_zero_gate_$bit $x $y]
        set gated_net [add_net cout_zero_gated_$bit]
        $d_pin disconnect
        [$gate findITerm A] connect $branch_net
        [$gate findITerm B] connect $data_net
        [$gate findITerm X] connect $gated_net
        $d_pin connect $gated_net
    }
    incr group_index
}
global_connect

# legalize the new cells alone, then restore the start cells' status
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name]} {
        lassign [dict get $places $name] master location orient status
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            error "eco: start cell $name moved"
        }
    }
}

# where the new cells went
set placement_report [open $reports/eco_cells.rpt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set target ""
    if {[regexp {cout_zero_gate_([0-9]+)} [$inst getName] -> bit]} {
        set target [dict get $register_of_bit $bit]
    } elseif {[$inst getName] eq "cout_valid_trunk"} {
        set target $valid_source
    }
    set distance ""
    if {$target ne ""} {
        lassign [$target getLocation] target_x target_y
        set distance [format "%.2f" [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
    }
    puts $placement_report [format "%s %s %.2f %.2f %s %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] \
        [expr {$target eq "" ? "-" : "[$target getName] $distance"}]]
}
close $placement_report
puts "eco: [llength $new_cells] cells added, [llength $groups] groups of registers"

# nets whose pins changed, and the new ones, lose their wires and are routed again
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getName]
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
        lappend touched $net
    }
}
set touched_report [open $reports/eco_nets.rpt w]
foreach net $touched {
    puts $touched_report [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
close $touched_report
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "eco: the route is not clean"
}

write_db $out/final.odb
write_def $out/final.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}

# touched end points before and after; the change may not take them below the flow's margins
set floor [dict create max 0.0 min 0.05]
set failed 0
set slack_report [open $reports/eco_touched_slack.rpt w]
foreach corner {slow fast} {
    foreach kind {max min} {
        lassign [dict get $before $corner $kind] before_pin before_slack
        lassign [worst_endpoint $endpoints $corner $kind] after_pin after_slack
        set line [format "eco: %s %s worst touched end point %.3f ns at %s before, %.3f ns at %s after" \
            $corner [expr {$kind eq "max" ? "setup" : "hold"}] $before_slack $before_pin $after_slack $after_pin]
        puts $line
        puts $slack_report $line
        if {$after_slack < [dict get $floor $kind]} {
            set failed 1
        }
    }
}

# every end point before and after; one that got worse may not end below the margin
foreach corner {slow fast} {
    foreach kind {max min} {
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        set after [endpoint_slacks $corner $kind]
        set worse 0
        set worst_drop 0.0
        set worst_pin ""
        dict for {pin slack} $after {
            if {![dict exists $all_before $corner $kind $pin]} {
                continue
            }
            set drop [expr {[dict get $all_before $corner $kind $pin] - $slack}]
            if {$drop > 0.001} {
                incr worse
                if {$slack < [dict get $floor $kind]} {
                    set failed 1
                    puts "eco: $corner $check at $pin fell to [format %.3f $slack] ns"
                }
            }
            if {$drop > $worst_drop} {
                set worst_drop $drop
                set worst_pin $pin
            }
        }
        set line [format "eco: %s %s %d of %d end points more than 1 ps worse, at most %.3f ns at %s" \
            $corner $check $worse [dict size $after] $worst_drop $worst_pin]
        puts $line
        puts $slack_report $line
    }
}
close $slack_report
timing_reports eco
if {$failed} {
    error "eco: a touched end point is below the margin"
}
