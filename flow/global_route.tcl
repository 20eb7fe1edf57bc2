source flow/settings.tcl
source flow/timing_reports.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal2 to Metal5 at 0.3 less capacity, on the tracks of the cells' grid
# An overflow stops the stage here, so detailed routing never starts on a congested route.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
timing_reports global_route_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental

# antennas on the global routes, with the kit's diode
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# reports
estimate_parasitics -global_routing
timing_reports global_route
check_antennas -report_file $reports/global_route_antennas.rpt

# detailed routing starts only from a route that nearly meets timing
foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    if {$setup < $route_setup_floor} {
        error [format "global_route.tcl: setup slack %.3f ns at the %s corner, under %.3f ns" \
            $setup [$scene name] $route_setup_floor]
    }
}

write_db $out/global_route.odb
write_def $out/global_route.def
