set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by master and instance path
set pulse_buffers [dict create]
set delay_line {}
set prototype_store {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {$master_name eq $pulse_buffer_master && [regexp {g_gen\\?\[(\d+)\\?\]\.u_pulse_buffer} $name -> index]} {
        dict set pulse_buffers $index $inst
    } elseif {$master_name eq $pulse_buffer_master && [string match *u_delay_line* $name]} {
        set delay_line $inst
    } elseif {$master_name eq $prototype_master && [string match *u_prototype_store* $name]} {
        set prototype_store $inst
    } else {
        error "macros.tcl: $name ($master_name) has no place in the floorplan"
    }
}
set generator_count [dict size $pulse_buffers]
if {$delay_line eq "" || $prototype_store eq "" || $generator_count < 3 || $generator_count > 8} {
    error "macros.tcl: expected the delay line, the prototype store and 3 to 8 pulse buffers, found $generator_count buffers"
}
set pulse_buffers [lmap index [lsort -integer [dict keys $pulse_buffers]] { dict get $pulse_buffers $index }]

# placement grid
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
proc grid_x {x} {
    expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}
}
proc grid_y {y} {
    expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}
}
proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

lassign [macro_size [lindex $pulse_buffers 0]] buffer_width buffer_height
lassign [macro_size $prototype_store] store_width store_height

# buffers split between the rows, and in each row around its channel
set north_count [expr {($generator_count + 1) / 2}]
set north_buffers [lrange $pulse_buffers 0 [expr {$north_count - 1}]]
set south_buffers [lrange $pulse_buffers $north_count end]
proc halves {items} {
    set west_count [expr {([llength $items] + 1) / 2}]
    list [lrange $items 0 [expr {$west_count - 1}]] [lrange $items $west_count end]
}

# north row, pins facing south, with the channel for the north pins between its halves
lassign [halves $north_buffers] north_west north_east
set north_y [grid_y [expr {$core_y1 - $buffer_height}]]
set x $core_x0
foreach inst $north_west {
    put_macro $inst [grid_x $x] $north_y R0
    set x [expr {[grid_x $x] + $buffer_width + $buffer_spacing}]
}
set north_channel_span [list [expr {$x - $buffer_spacing}] [expr {$x - $buffer_spacing + $north_channel}]]
set x [lindex $north_channel_span 1]
foreach inst $north_east {
    put_macro $inst [grid_x $x] $north_y R0
    set x [expr {[grid_x $x] + $buffer_width + $buffer_spacing}]
}
if {$x - $buffer_spacing > $core_x1} {
    error "macros.tcl: the north row is [expr {$x - $buffer_spacing - $core_x1}] um too long"
}

# south row, pins facing north, clock channel at the west end
lassign [halves $south_buffers] south_west south_east
set south_y $core_y0
set x [expr {$core_x0 + $clock_channel}]
foreach inst $south_west {
    put_macro $inst [grid_x $x] $south_y MX
    set x [expr {[grid_x $x] + $buffer_width + $buffer_spacing}]
}
set scan_channel_span [list [expr {$x - $buffer_spacing}] [expr {$x - $buffer_spacing + $scan_channel}]]
set x [lindex $scan_channel_span 1]
foreach inst $south_east {
    put_macro $inst [grid_x $x] $south_y MX
    set x [expr {[grid_x $x] + $buffer_width + $buffer_spacing}]
}
if {$x - $buffer_spacing > $core_x1} {
    error "macros.tcl: the south row is [expr {$x - $buffer_spacing - $core_x1}] um too long"
}

# delay line at the west end of the band, pins facing east, centred in the band's height
set band_y0 [expr {$south_y + $buffer_height}]
set band_y1 $north_y
set delay_y [grid_y [expr {($band_y0 + $band_y1 - $buffer_width) / 2.0}]]
put_macro $delay_line [grid_x $core_x0] $delay_y R90

# prototype store in the band below the north channel, pins facing south
# The packet port that writes it sits between the channel and the store, and the rebuild engine that reads it
# lies south of its pins, so the store is centred on the channel and halfway down to the band's centre.
set store_centre_x [expr {([lindex $north_channel_span 0] + [lindex $north_channel_span 1]) / 2.0}]
set store_centre_y [expr {($band_y1 + ($band_y0 + $band_y1) / 2.0) / 2.0}]
put_macro $prototype_store [grid_x [expr {$store_centre_x - $store_width / 2.0}]] \
    [grid_y [expr {$store_centre_y - $store_height / 2.0}]] R0

foreach inst [concat $pulse_buffers [list $delay_line $prototype_store]] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# keep-out around every macro, and no row pieces too short to use
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {$macro_halo - 5.0}]

# channels
proc channel_blockage {x0 y0 x1 y1 soft} {
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $::dbu)} }]
    set blockage [odb::dbBlockage_create $::block {*}$box]
    if {$soft} {
        $blockage setSoft
    }
}
# the north channel stays free of cells, so that the packet and status pins reach the band
channel_blockage [lindex $north_channel_span 0] $north_y [lindex $north_channel_span 1] $core_y1 0
# the clock trunk and the scan pins share their channels with buffers that come later, so only global placement keeps out
channel_blockage $core_x0 $core_y0 [expr {$core_x0 + $clock_channel}] $band_y0 1
channel_blockage [lindex $scan_channel_span 0] $core_y0 [lindex $scan_channel_span 1] $band_y0 1
