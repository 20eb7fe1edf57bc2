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
