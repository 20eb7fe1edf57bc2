source flow/settings.tcl

if {![gui::enabled]} {
    error "picture_eco.tcl: run openroad with -gui"
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# supplies and fill left out, cell names shown
foreach control {"Layers/*" "Nets/Signal" "Nets/Clock" "Instances/StdCells/*" "Shape Types/Pins" "Misc/Labels"} {
    gui::set_display_controls $control visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" color "#50a0a0a0"
    }
}

# composite output registers in one colour, the change's cells in another
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match {cout_tdata\[*} $name]} {
        gui::highlight_inst [$inst getName] 0
    } elseif {[string match cout_zero_gate_* $name] || [string match cout_valid_* $name]} {
        gui::highlight_inst [$inst getName] 1
    }
}

# The viewer only warns when it cannot write the image, so a missing file stops the script.
file delete -force $::env(PICTURE_PNG)
save_image -area $::env(PICTURE_AREA) -width 2000 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture_eco.tcl: no image written to $::env(PICTURE_PNG)"
}
