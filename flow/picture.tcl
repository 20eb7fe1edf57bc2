source flow/settings.tcl

# display controls and labels work only in the viewer
if {![gui::enabled]} {
    error "picture.tcl: run openroad with -gui"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# supplies and cell internals left out, wires faint
# The viewer restores its last session's display, so what the picture needs is set visible here.
foreach control {"Layers/*" "Nets/Signal" "Nets/Clock" "Instances/StdCells/*" "Instances/Macro" "Shape Types/Pins"
        "Misc/Labels" "Blockages/Placement"} {
    gui::set_display_controls $control visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" color "#60a0a0a0"
    }
}

# placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1

# macros, named by their unit
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_gen\[(\d+)\]\.u_pulse_buffer} $name -> index]} {
        set label "pulse buffer $index"
    } else {
        set label [string map {_ " "} [string range [lindex [split $name .] 0] 2 end]]
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 20 $label
}

# spare groups
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
    }
}

# logic units, at the median position of their registers
# The delay line's valid bits form a shift register spread over the band, so that unit gets no label.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_gen\[(\d+)\]\.u_generator\.} $name -> index]} {
        set unit "generator $index"
    } elseif {[regexp {^u_(rebuild|peak_detector|scaler|allocator|reduction|packet_port)\.} $name -> module]} {
        set unit [string map {rebuild "rebuild engine" _ " "} $module]
    } else {
        continue
    }
    set box [$inst getBBox]
    dict lappend unit_x $unit [expr {([$box xMin] + [$box xMax]) / 2.0}]
    dict lappend unit_y $unit [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
dict for {unit xs} $unit_x {
    set middle [expr {[llength $xs] / 2}]
    set x [expr {[lindex [lsort -real $xs] $middle] / $dbu}]
    set y [expr {[lindex [lsort -real [dict get $unit_y $unit]] $middle] / $dbu}]
    add_label -position [list $x $y] -color black -size 16 $unit
}

# ports, one label for each cluster along an edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    regsub {\[\d+\]$} [$bterm getName] "" base
    lappend edge_pins($edge) [list $along $base]
}
set cluster_gap [expr {200 * $dbu}]
set offset 45.0
foreach edge [array names edge_pins] {
    set clusters {}
    set cluster {}
    set last ""
    foreach pin [lsort -integer -index 0 $edge_pins($edge)] {
        if {$last ne "" && [lindex $pin 0] - $last > $cluster_gap} {
            lappend clusters $cluster
            set cluster {}
        }
        lappend cluster $pin
        set last [lindex $pin 0]
    }
    lappend clusters $cluster

    foreach cluster $clusters {
        set groups {}
        foreach pin $cluster {
            set base [lindex $pin 1]
            dict lappend groups [lindex [split $base _] 0] $base
        }
        set names {}
        dict for {prefix bases} $groups {
            lappend names [expr {[llength [lsort -unique $bases]] > 1 ? "${prefix}_*" : [lindex $bases 0]}]
        }
        set along [expr {([lindex $cluster 0 0] + [lindex $cluster end 0]) / 2.0 / $dbu}]
        switch $edge {
            west {
                set position [list [expr {[$die xMin] / $dbu - $offset}] $along]
                set anchor "right center"
            }
            east {
                set position [list [expr {[$die xMax] / $dbu + $offset}] $along]
                set anchor "left center"
            }
            south {
                set position [list $along [expr {[$die yMin] / $dbu - $offset}]]
                set anchor "top center"
            }
            north {
                set position [list $along [expr {[$die yMax] / $dbu + $offset}]]
                set anchor "bottom center"
            }
        }
        add_label -position $position -anchor $anchor -color white -size 16 [join $names ", "]
    }
}

# die with room for the port labels
# The viewer only warns when it cannot write the image, so a missing file stops the script.
file delete -force $::env(PICTURE_PNG)
set side_margin 300.0
set end_margin 150.0
save_image -area [list [expr {[$die xMin] / $dbu - $side_margin}] [expr {[$die yMin] / $dbu - $end_margin}] \
    [expr {[$die xMax] / $dbu + $side_margin}] [expr {[$die yMax] / $dbu + $end_margin}]] \
    -width 2000 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture.tcl: no image written to $::env(PICTURE_PNG)"
}
