# slack at each corner, clock latency and skew, and the lead of each SRAM's clock over its read registers
proc timing_reports {stage} {
    global reports
    set summary {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
        set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
        set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
        lappend summary [format "%s: %s setup WNS %.3f ns TNS %.2f ns, hold WNS %.3f ns TNS %.2f ns" \
            $stage $corner $setup $setup_total $hold $hold_total]
        report_checks -path_delay max -scenes $corner -group_path_count 20 -digits 3 -fields {slew capacitance} \
            > $reports/${stage}_${corner}_setup.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -digits 3 \
            > $reports/${stage}_${corner}_hold.rpt
        report_clock_latency -scenes $corner -digits 3 > $reports/${stage}_${corner}_latency.rpt
        report_clock_skew -scenes $corner -digits 3 > $reports/${stage}_${corner}_skew.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    report_design_area > $reports/${stage}_area.rpt

    # latency of every register and macro clock pin, midway between early and late, and without the read registers
    # that are clocked late on purpose
    set offset [dict create]
    foreach macro [[ord::get_db_block] getInsts] {
        if {[[$macro getMaster] isBlock]} {
            foreach register [sram_read_registers $macro] {
                dict set offset [get_full_name [get_pins [$register getName]/CLK]] 1
            }
        }
    }
    foreach corner {slow fast} {
        set all {}
        set others {}
        foreach pin [all_registers -clock_pins] {
            set arrival [clock_pin_arrival $pin $corner]
            if {$arrival eq ""} continue
            set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
            lappend all $middle
            if {![dict exists $offset [get_full_name $pin]]} {
                lappend others $middle
            }
        }
        set all [lsort -real $all]
        set others [lsort -real $others]
        lappend summary [format "%s: %s clock latency %.3f to %.3f ns at %d pins, %.3f to %.3f ns without the %d read registers" \
            $stage $corner [lindex $all 0] [lindex $all end] [llength $all] [lindex $others 0] [lindex $others end] \
            [expr {[llength $all] - [llength $others]}]]
    }
    # slowest edge at a register's and at a macro's clock pin, over both corners
    set slowest [dict create register {0.0 ""} macro {0.0 ""}]
    foreach pin [all_registers -clock_pins] {
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex [dict get $slowest $kind] 0]} {
            dict set slowest $kind [list $slew [get_full_name $pin]]
        }
    }
    dict for {kind worst} $slowest {
        lappend summary [format "%s: clock slew at a %s at most %.3f ns, at %s" $stage $kind {*}$worst]
    }
    foreach line [sram_clock_leads slow] {
        lappend summary "$stage: $line"
    }

    set file [open $reports/${stage}_summary.rpt w]
    puts $file [join $summary \n]
    close $file
    puts [join $summary \n]
}

# early and late arrival of the rising clock at a pin, in ns, or nothing
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# registers whose data pins the outputs of a macro drive
proc sram_read_registers {macro} {
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && [[$load getMTerm] getName] eq "D"} {
                lappend registers [$load getInst]
            }
        }
    }
    return $registers
}

# mean late clock arrival at a macro's read registers less the latest at its clock pins
proc sram_clock_lead {macro corner} {
    set total 0.0
    set count 0
    foreach register [sram_read_registers $macro] {
        set arrival [clock_pin_arrival [get_pins [$register getName]/CLK] $corner]
        set total [expr {$total + [lindex $arrival 1]}]
        incr count
    }
    set latest -1e9
    foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "is_register_clock == 1"] {
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival ne ""} {
            set latest [expr {max($latest, [lindex $arrival 1])}]
        }
    }
    list [expr {$total / $count - $latest}] [expr {$total / $count}] $latest
}

proc sram_clock_leads {corner} {
    set lines {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        lassign [sram_clock_lead $macro $corner] lead registers pins
        set read_setup 1e9
        foreach register [sram_read_registers $macro] {
            set read_setup [expr {min($read_setup, [get_property [get_pins [$register getName]/D] slack_max])}]
        }
        set input_hold 1e9
        foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < 1e6} {
                set input_hold [expr {min($input_hold, $slack)}]
            }
        }
        lappend lines [format "%s SRAM clock lead %.3f ns (clock pins %.3f ns, read registers %.3f ns), read setup slack %.3f ns, input hold slack %.3f ns, %s" \
            $corner $lead $pins $registers $read_setup $input_hold [$macro getName]]
    }
    return $lines
}

# Hold repair with delay cells, to the specification's uncertainty alone except at the SRAM inputs. There the
# estimate puts more wire delay on the data than sign-off's extraction does, and the SRAMs' hold time rises as the
# data slew falls, so each SRAM clock pin keeps hold_margin more uncertainty while the repair runs.
proc repair_hold {} {
    global hold_cells hold_uncertainty hold_margin hold_repair_margin
    set sram_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
                lappend sram_clock_pins $pin
            }
        }
    }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $hold_margin}] $sram_clock_pins
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_repair_margin
    set_dont_use $hold_cells
    unset_clock_uncertainty -hold $sram_clock_pins
}
