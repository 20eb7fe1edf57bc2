source flow/settings.tcl
set out $::env(FLOW_DIR)

# design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells

# die, rows and tracks
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/macros.tcl
source flow/pins.tcl

# scan flops go in before the grid, since swapping masters later crashes on IHP
source flow/scan_replace.tcl
source flow/read_registers.tcl

# spare cells, once the scan swap is done and before the grid joins their supply pins
source flow/spares.tcl

source flow/power_grid.tcl
protect_spares

# starting utilization
set block [ord::get_db_block]
set cell_area 0
set function_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {![string match ${spare_prefix}* [$inst getName]]} {
        set function_area [expr {$function_area + $area}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box getDX] * [$box getDY]}]
}
set blocked_area 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set dx [expr {min([$box xMax], [$rbox xMax]) - max([$box xMin], [$rbox xMin])}]
        set dy [expr {min([$box yMax], [$rbox yMax]) - max([$box yMin], [$rbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set blocked_area [expr {$blocked_area + $dx * $dy}]
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set free_area [expr {($row_area - $blocked_area) / double($dbu * $dbu)}]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set function_area [expr {$function_area / double($dbu * $dbu)}]
puts [format "floorplan: cell area %.0f um2 (%.0f um2 of function, %.0f um2 of spares), free area %.0f um2, starting utilization %.2f%% (%.2f%% without spares)" \
    $cell_area $function_area [expr {$cell_area - $function_area}] $free_area [expr {100.0 * $cell_area / $free_area}] \
    [expr {100.0 * $function_area / $free_area}]]
puts [format "floorplan: free area for %.1f%% would be %.0f um2" $target_utilization \
    [expr {100.0 * $cell_area / $target_utilization}]]

write_db $out/floorplan.odb
write_def $out/floorplan.def
