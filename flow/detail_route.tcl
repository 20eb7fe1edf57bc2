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
read_db $out/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill cells before routing, plain fill only, since the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $violations router violations, $antennas antenna violations"

# the database and the DEF before extraction, which drops the router's patches
write_db $out/routed.odb
write_def $out/routed.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/routed.spef
}
timing_reports route
