# composite transport spread between the reduction and the east edge
# The floorplan puts the last transport stage beside the output registers, and placement left the stages before it
# by the reduction, so one hop crossed the band alone. Each stage between is moved to its share of the way from the
# first stage, where placement put it, to the last, and detailed placement legalizes it.
set block [ord::get_db_block]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# the register that drives another's D pin alone, through buffers and inverters that placement may have added
proc register_driver {register} {
    set net [[$register findITerm D] getNet]
    while {$net ne "NULL"} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {[llength $drivers] != 1 || $loads != 1} {
            return {}
        }
        set driver [lindex $drivers 0]
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# registers that drive a net through logic alone
proc cone_registers {net} {
    set registers {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    lsort -unique $registers
}

# chains that end on a register beside an output register
set chains {}
foreach bterm [$block getBTerms] {
    set wanted 0
    foreach pattern $output_register_ports {
        if {[string match $pattern [$bterm getName]]} {
            set wanted 1
        }
    }
    if {!$wanted || [$bterm getIoType] ne "OUTPUT"} continue
    foreach port_register [cone_registers [$bterm getNet]] {
        foreach last [cone_registers [[$port_register findITerm D] getNet]] {
            set chain [list $last]
            while {[set previous [register_driver [lindex $chain 0]]] ne ""} {
                set chain [linsert $chain 0 $previous]
            }
            dict set chains [$last getName] $chain
        }
    }
}

set moved 0
set lengths {}
dict for {name chain} $chains {
    set hops [expr {[llength $chain] - 1}]
    lappend lengths $hops
    if {$hops < 2} continue
    lassign [[lindex $chain 0] getLocation] first_x first_y
    lassign [[lindex $chain end] getLocation] last_x last_y
    for {set stage 1} {$stage < $hops} {incr stage} {
        set x [expr {$first_x + ($last_x - $first_x) * $stage / $hops}]
        set y [expr {$first_y + ($last_y - $first_y) * $stage / $hops}]
        set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width_dbu * $site_width_dbu}]
        set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height_dbu * $row_height_dbu}]
        [lindex $chain $stage] setLocation $x $y
        incr moved
    }
}
puts "transport: [dict size $chains] chains of [join [lsort -unique $lengths] {, }] hops, $moved registers moved"
