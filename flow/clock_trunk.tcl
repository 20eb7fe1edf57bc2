set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {$value / double($::dbu)}
}

# band between the SRAM rows, and the delay line at its west end
set band_y0 0
set band_y1 1e9
set delay_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch [$inst getOrient] {
        MX { set band_y0 [expr {max($band_y0, [microns [$box yMax]])}] }
        R0 {
            if {[[$inst getMaster] getName] eq $pulse_buffer_master} {
                set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
            }
        }
        R90 { set delay_box $box }
    }
}
if {$delay_box eq ""} {
    error "clock_trunk.tcl: no turned delay line"
}
set core [$block getCoreArea]

# trunk path: north through the clock channel, east under the delay line, north to the tap at the band's centre
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set channel_x [expr {[microns [$core xMin]] + $clock_channel / 2.0}]
set trunk_y [expr {($band_y0 + [microns [$delay_box yMin]]) / 2.0}]
set tap_x [expr {([microns [$core xMin]] + [microns [$core xMax]]) / 2.0}]
set tap_y [expr {($band_y0 + $band_y1) / 2.0}]
set path [list $channel_x [microns [$core yMin]] $channel_x $trunk_y $tap_x $trunk_y $tap_x $tap_y]

# buffers at even steps along the path, the first at the channel's foot and the last at the tap
set length 0.0
foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set steps [expr {int(ceil($length / $trunk_spacing))}]
set step [expr {$length / $steps}]
set places {}
for {set index 0} {$index <= $steps} {incr index} {
    set left [expr {$index * $step}]
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$left <= $segment + 1e-6} {
            set share [expr {$segment > 0 ? $left / $segment : 0.0}]
            lappend places [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
            break
        }
        set left [expr {$left - $segment}]
    }
}

# sinks of the clock port, moved to the tap
set sinks [$clock_net getITerms]

# chain of buffers from the port
set master [[ord::get_db] findMaster $trunk_buffer]
set input_net $clock_net
set trunk_nets {}
set trunk_buffers {}
for {set index 0} {$index < [llength $places]} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_trunk_buffer_$index]
    [$buffer findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block [expr {$index == [llength $places] - 1 ? "clock_tap" : "clock_trunk_net_$index"}]]
    $output_net setSigType CLOCK
    [$buffer findITerm X] connect $output_net
    lassign [lindex $places $index] x y
    $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    lappend trunk_nets $output_net
    set input_net $output_net
}
set tap_net $input_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}

# legal places, then held
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [$buffer getName]
}

# wide wires, on the clock layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list $clock_net] $trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock: trunk of %d %s over %.0f um, tap at (%.0f, %.0f) um, %d sinks moved to the tap" \
    [llength $trunk_buffers] $trunk_buffer $length $tap_x $tap_y [llength $sinks]]
