source flow/settings.tcl
source flow/timing_reports.tcl
set out $::env(FLOW_DIR)

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/floorplan.odb
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing driven at the functional clock from the start
global_placement -timing_driven -density $place_density -random_seed $place_seed
source flow/transport_stages.tcl
source flow/clock_gates.tcl

source flow/scan_stitch.tcl

# port buffers, then slew, load and fan-out repair, which also builds the scan_en tree
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

write_db $out/global_place.odb
write_def $out/global_place.def
