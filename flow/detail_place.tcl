source flow/settings.tcl
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/global_place.odb
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_worst_slack -max > $reports/placed_wns.rpt
report_tns > $reports/placed_tns.rpt
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

write_db $out/placed.odb
write_def $out/placed.def
