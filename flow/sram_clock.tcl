# SRAM clock pins ahead of their read registers
# Each macro's read registers get delay cells on the leaf nets that clock them, and the macro's clock pins join the
# nearest of those leaves. Of the mixes of the cells listed, the one whose lead at the slow corner lies
# nearest the middle of the window is kept, and a macro that no mix brings into the window stops the flow.
lassign $sram_clock_lead lead_low lead_high
set lead_middle [expr {($lead_low + $lead_high) / 2.0}]
estimate_parasitics -placement
dict for {macro_name clock_pins} $sram_clock_pins {
    set macro [$block findInst $macro_name]

    # read registers by leaf net, in groups of neighbours small enough to keep the clock edge sharp
    set leaves [dict create]
    foreach register [sram_read_registers $macro] {
        set clock_pin [$register findITerm CLK]
        dict lappend leaves [[$clock_pin getNet] getName] [list [lindex [$register getLocation] 0] [$register getName]/CLK]
    }
    set lead_buffers {}
    set span [expr {round($sram_lead_span * [$block getDbUnitsPerMicron])}]
    dict for {net pins} $leaves {
        set groups {}
        set group {}
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x name
            if {[llength $group] == $sram_lead_group || ([llength $group] && $x - $group_x > $span)} {
                lappend groups $group
                set group {}
            }
            if {![llength $group]} {
                set group_x $x
            }
            lappend group $name
        }
        lappend groups $group
        foreach group $groups {
            lappend lead_buffers [get_name [insert_buffer -buffer_cell [lindex $sram_lead_cells 0] -load_pins $group \
                -buffer_name sram_lead_buffer -net_name sram_lead_net]]
        }
    }

    # the leaf whose driver stands nearest the macro's clock pins, among those with room for them under the fanout limit
    set pin_box [[$macro findITerm [lindex $clock_pins 0]] getBBox]
    set nearest ""
    dict for {net pins} $leaves {
        set loads [expr {[llength [[$block findNet $net] getITerms]] - 1}]
        if {$loads + [llength $clock_pins] > $clock_fanout} {
            continue
        }
        lassign [[[[$block findNet $net] getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance]
        }
    }
    if {$nearest eq ""} {
        error "sram_clock.tcl: no leaf of $macro_name's read registers has room for its clock pins"
    }
    foreach pin $clock_pins {
        [$macro findITerm $pin] connect [$block findNet [lindex $nearest 0]]
    }
    estimate_parasitics -placement

    # mixes of delay cells, from the fastest, each next cell taking over one buffer at a time
    set assigned [lrepeat [llength $lead_buffers] [lindex $sram_lead_cells 0]]
    set trials [list $assigned]
    foreach cell [lrange $sram_lead_cells 1 end] {
        for {set index 0} {$index < [llength $lead_buffers]} {incr index} {
            lset assigned $index $cell
            lappend trials $assigned
        }
    }
    set best ""
    foreach trial $trials {
        foreach buffer $lead_buffers cell $trial {
            replace_cell $buffer $cell
        }
        set lead [lindex [sram_clock_lead $macro slow] 0]
        if {$lead >= $lead_low && $lead <= $lead_high &&
                ($best eq "" || abs($lead - $lead_middle) < abs([lindex $best 1] - $lead_middle))} {
            set best [list $trial $lead]
        }
    }
    if {$best eq ""} {
        error "sram_clock.tcl: no mix of $sram_lead_cells brings $macro_name within $lead_low to $lead_high ns"
    }
    foreach buffer $lead_buffers chosen [lindex $best 0] {
        replace_cell $buffer $chosen
        set_dont_touch $buffer
    }
    puts [format "clock: %s clocked %.3f ns ahead of its %d read registers, through %s" $macro_name [lindex $best 1] \
        [llength [sram_read_registers $macro]] [join [lsort [lindex $best 0]] {, }]]
}
