# SRAM read registers at the macro pins
# The macros' clock to output leaves under a nanosecond for the wire to the read register, and placement alone
# pulled some read registers 1 mm into the band. Each register is therefore put on the row just outside the halo,
# opposite its data pin, and kept there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set halo_dbu [expr {round($macro_halo * $dbu)}]

proc snap {value origin step} {
    expr {$origin + round(double($value - $origin) / $step) * $step}
}
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

set pinned 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]

    # read data pins and the register behind each
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        if {![llength $loads]} continue
        if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
            error "read_registers.tcl: [$inst getName]/[[$iterm getMTerm] getName] does not drive one register"
        }
        set pin [$iterm getBBox]
        lappend registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
            [[lindex $loads 0] getInst]]
    }
    if {![llength $registers]} continue

    # the macro edge that holds the pins
    lassign [lindex $registers 0] pin_x pin_y
    set distances [dict create \
        south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
        west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]

    # registers packed along that edge in pin order
    if {$edge in {south north}} {
        set registers [lsort -integer -index 0 $registers]
        if {$edge eq "south"} {
            set y [snap [expr {[$box yMin] - $halo_dbu - $row_height_dbu}] [$core yMin] $row_height_dbu]
            if {$y + $row_height_dbu > [$box yMin] - $halo_dbu} {
                set y [expr {$y - $row_height_dbu}]
            }
        } else {
            set y [snap [expr {[$box yMax] + $halo_dbu}] [$core yMin] $row_height_dbu]
            if {$y < [$box yMax] + $halo_dbu} {
                set y [expr {$y + $row_height_dbu}]
            }
        }
        set free_x [$core xMin]
        foreach item $registers {
            lassign $item pin_x pin_y register
            set width [[$register getMaster] getWidth]
            set x [snap [expr {$pin_x - $width / 2}] [$core xMin] $site_width_dbu]
            set x [expr {max($x, $free_x)}]
            $register setOrient [dict get $row_orient $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            set free_x [expr {$x + $width}]
            incr pinned
        }
    } else {
        set registers [lsort -integer -index 1 $registers]
        set free_y [$core yMin]
        foreach item $registers {
            lassign $item pin_x pin_y register
            set width [[$register getMaster] getWidth]
            if {$edge eq "east"} {
                set x [snap [expr {[$box xMax] + $halo_dbu + $site_width_dbu}] [$core xMin] $site_width_dbu]
            } else {
                set x [snap [expr {[$box xMin] - $halo_dbu - $site_width_dbu - $width}] [$core xMin] $site_width_dbu]
            }
            set y [snap [expr {$pin_y - $row_height_dbu / 2}] [$core yMin] $row_height_dbu]
            set y [expr {max($y, $free_y)}]
            $register setOrient [dict get $row_orient $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            set free_y [expr {$y + $row_height_dbu}]
            incr pinned
        }
    }
}
puts "floorplan: $pinned SRAM read registers placed at their pins"

# composite output registers at their pins
# The output delay leaves about a nanosecond behind the clock tree, and placement left these registers by the
# reduction, over a millimetre from their pins. Each output port's register is put on the row opposite its pin,
# against the core's edge, with the registers that feed it through logic alone just inside it, and kept there.
# The pin placer packs these pins closer than a row, so a register whose row is taken goes to the next free one up.
proc register_sources {register} {
    set sources {}
    set todo [list [[$register findITerm D] getNet]]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend sources $inst
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend todo [$input getNet]
                }
            }
        }
    }
    lsort -unique $sources
}
set port_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $output_register_ports {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted || [$bterm getIoType] ne "OUTPUT"} continue
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || [[lindex $drivers 0] findITerm CLK] eq "NULL"} {
        error "read_registers.tcl: output $name is not driven by one register"
    }
    lappend port_registers [list $bterm [lindex $drivers 0] [register_sources [lindex $drivers 0]]]
}
if {![llength $port_registers]} {
    error "read_registers.tcl: no output matches $output_register_ports"
}

# a source that feeds several port registers goes beside the one with the fewest sources (the valid beside the
# valid, not beside a data bit that it gates)
set beside [dict create]
set by_sources [lsort -command {apply {{a b} { expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]} }}} $port_registers]
foreach item $by_sources {
    lassign $item bterm register sources
    foreach source $sources {
        if {![dict exists $beside $source]} {
            dict set beside $source $register
        }
    }
}

# in pin order, the port's register against the core's edge
set die [$block getDieArea]
set pinned 0
set sorted {}
foreach item $port_registers {
    lassign $item bterm
    set pin [$bterm getBBox]
    if {[$pin yMin] <= [$die yMin] || [$pin yMax] >= [$die yMax]} {
        error "read_registers.tcl: [$bterm getName] is not on the east or west edge"
    }
    lappend sorted [list [expr {([$pin yMin] + [$pin yMax]) / 2}] {*}$item]
}
set free_y [dict create west [$core yMin] east [$core yMin]]
foreach item [lsort -integer -index 0 $sorted] {
    lassign $item pin_y bterm register sources
    set pin [$bterm getBBox]
    set side [expr {[$die xMax] - [$pin xMax] < [$pin xMin] - [$die xMin] ? "east" : "west"}]
    set y [snap [expr {$pin_y - $row_height_dbu / 2}] [$core yMin] $row_height_dbu]
    set y [expr {max($y, [dict get $free_y $side])}]
    dict set free_y $side [expr {$y + $row_height_dbu}]
    set cells [list $register]
    foreach source $sources {
        if {[dict get $beside $source] eq $register} {
            lappend cells $source
        }
    }
    set x [expr {$side eq "east" ? [$core xMax] : [$core xMin]}]
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$side eq "east"} {
            set x [expr {[$core xMin] + ($x - $width - [$core xMin]) / $site_width_dbu * $site_width_dbu}]
            set left $x
        } else {
            set left $x
            set x [expr {$x + $width}]
        }
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        incr pinned
    }
}
puts "floorplan: $pinned output registers placed at their pins"
