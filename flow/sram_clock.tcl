# SRAM clock branches
# The macros' clock pins are clocked well ahead of their read registers, which stay on the tree's leaves, because a
# read takes most of the period. Each macro gets a branch of its own from the latest trunk net that still reaches
# the middle of the lead window, and the delay cell and driver at its pins are then chosen for the lead nearest
# that middle at the slow corner.
lassign $sram_clock_lead lead_low lead_high
set lead_middle [expr {($lead_low + $lead_high) / 2.0}]

# macros, which no leg of a branch may cross
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# trunk nets as segments from their driver to the next trunk buffer, the tap as a point
set trunk_segments {}
foreach net $trunk_nets {
    lassign [[$net getFirstOutput] getAvgXY] placed x0 y0
    set x1 $x0
    set y1 $y0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $trunk_buffers [$iterm getInst]] >= 0} {
            lassign [$iterm getAvgXY] placed x1 y1
        }
    }
    lappend trunk_segments [list $net [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc crosses_macro {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            return 1
        }
    }
    return 0
}

# corner points of an L from start to end whose legs cross no macro, or nothing
proc branch_path {x0 y0 x1 y1} {
    foreach {xc yc} [list $x1 $y0 $x0 $y1] {
        if {![crosses_macro $x0 $y0 $xc $yc] && ![crosses_macro $xc $yc $x1 $y1]} {
            return [list $x0 $y0 $xc $yc $x1 $y1]
        }
    }
    return {}
}

proc path_length {path} {
    set length 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# point of a path at a distance along it
proc path_point {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $segment} {
            set share [expr {$segment > 0 ? $distance / $segment : 0.0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $segment}]
    }
    return [lrange $path end-1 end]
}

proc add_cell {name master input x y} {
    global block dbu
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# repeaters from the trunk, then the delay cell and the driver at the macro's pins
proc build_branch {index macro clock_pins source path} {
    global sram_branch_spacing trunk_buffer sram_lead_cells sram_branch_drivers
    set length [path_length $path]
    set steps [expr {max(1, int(ceil($length / $sram_branch_spacing)))}]
    set cells {}
    set input $source
    for {set step 0} {$step < $steps} {incr step} {
        set cell [add_cell sram_clock_${index}_repeater_$step $trunk_buffer $input \
            {*}[path_point $path [expr {$step * $length / $steps}]]]
        set input [[$cell findITerm X] getNet]
        assign_ndr -ndr clock_trunk -net [$input getName]
        lappend cells $cell
    }
    lassign [lrange $path end-1 end] x y
    set delay [add_cell sram_clock_${index}_delay [lindex $sram_lead_cells 0] $input $x $y]
    set driver [add_cell sram_clock_${index}_driver [lindex $sram_branch_drivers 0] [[$delay findITerm X] getNet] $x $y]
    foreach pin $clock_pins {
        [$macro findITerm $pin] connect [[$driver findITerm X] getNet]
    }
    lappend cells $delay $driver
    return $cells
}

proc remove_branch {cells} {
    foreach cell $cells {
        set output [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
}

# where the driver stands: out from the macro's clock pins, past the halo, on the first row
proc driver_point {macro clock_pins} {
    global macro_halo
    set box [$macro getBBox]
    set x 0.0
    set y 0.0
    foreach pin $clock_pins {
        lassign [[$macro findITerm $pin] getAvgXY] placed pin_x pin_y
        set x [expr {$x + [microns $pin_x] / [llength $clock_pins]}]
        set y [expr {$y + [microns $pin_y] / [llength $clock_pins]}]
    }
    set reach [expr {$macro_halo + 2.0}]
    set sides [list \
        [expr {$y - [microns [$box yMin]]}] [list $x [expr {[microns [$box yMin]] - $reach}]] \
        [expr {[microns [$box yMax]] - $y}] [list $x [expr {[microns [$box yMax]] + $reach}]] \
        [expr {$x - [microns [$box xMin]]}] [list [expr {[microns [$box xMin]] - $reach}] $y] \
        [expr {[microns [$box xMax]] - $x}] [list [expr {[microns [$box xMax]] + $reach}] $y]]
    set nearest ""
    foreach {distance point} $sides {
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $point]
        }
    }
    return [lindex $nearest 1]
}

# nearest point of a segment to a point
proc segment_point {x0 y0 x1 y1 x y} {
    set along [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set across [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    list $along $across
}

# branches, each from the latest trunk net that reaches the middle of the window with the fastest delay cell
estimate_parasitics -placement
set sram_branches [dict create]
set index 0
dict for {macro_name clock_pins} $sram_clock_pins {
    set macro [$block findInst $macro_name]
    lassign [driver_point $macro $clock_pins] end_x end_y
    set best ""
    foreach segment [lreverse $trunk_segments] {
        lassign $segment net x0 y0 x1 y1
        if {[llength [$net getITerms]] > $clock_fanout} {
            continue
        }
        set path [branch_path {*}[segment_point $x0 $y0 $x1 $y1 $end_x $end_y] $end_x $end_y]
        if {![llength $path]} {
            continue
        }
        set cells [build_branch $index $macro $clock_pins $net $path]
        estimate_parasitics -placement
        set lead [lindex [sram_clock_lead $macro slow] 0]
        if {$best eq "" || $lead > [lindex $best 1]} {
            set best [list $net $lead $path]
        }
        remove_branch $cells
        if {$lead >= $lead_middle} {
            break
        }
    }
    if {$best eq ""} {
        error "sram_clock.tcl: no trunk net has room and a path for a branch to $macro_name"
    }
    lassign $best net lead path
    dict set sram_branches $macro_name [build_branch $index $macro $clock_pins $net $path]
    puts [format "clock: %s branches from %s, %d repeaters over %.0f um, lead %.3f ns before tuning" $macro_name \
        [$net getName] [expr {[llength [dict get $sram_branches $macro_name]] - 2}] [path_length $path] $lead]
    incr index
}

detailed_placement
estimate_parasitics -placement

# delay cell and driver nearest the middle of the window, on legal places
unset_dont_use $sram_lead_cells
dict for {macro_name cells} $sram_branches {
    set macro [$block findInst $macro_name]
    lassign [lrange $cells end-1 end] delay driver
    set best ""
    foreach driver_cell $sram_branch_drivers {
        replace_cell $driver $driver_cell
        foreach delay_cell $sram_lead_cells {
            replace_cell $delay $delay_cell
            set lead [lindex [sram_clock_lead $macro slow] 0]
            if {$best eq "" || abs($lead - $lead_middle) < abs([lindex $best 2] - $lead_middle)} {
                set best [list $delay_cell $driver_cell $lead]
            }
        }
    }
    lassign $best delay_cell driver_cell lead
    replace_cell $delay $delay_cell
    replace_cell $driver $driver_cell
    puts [format "clock: %s through %s and %s, lead %.3f ns" $macro_name $delay_cell $driver_cell $lead]
}
set_dont_use $dont_use_cells

detailed_placement
estimate_parasitics -placement

# held, and every lead within the window
dict for {macro_name cells} $sram_branches {
    foreach cell $cells {
        $cell setPlacementStatus FIRM
        set_dont_touch [$cell getName]
    }
    lassign [sram_clock_lead [$block findInst $macro_name] slow] lead registers pins
    puts [format "clock: %s clock pins at %.3f ns, read registers at %.3f ns, lead %.3f ns" $macro_name $pins \
        $registers $lead]
    if {$lead < $lead_low || $lead > $lead_high} {
        error [format "sram_clock.tcl: %s leads its read registers by %.3f ns, outside %.2f to %.2f ns" $macro_name \
            $lead $lead_low $lead_high]
    }
}
