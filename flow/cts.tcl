source flow/settings.tcl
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
read_db $out/placed.odb
read_sdc $sdc_file
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/timing_reports.tcl
source flow/clock_trunk.tcl

# SRAM clock pins stay off the tree until it is built, since the tree builder would clock them on a branch of
# their own
set sram_clock_pins [dict create]
foreach iterm [$tap_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
}

# tree from the tap, gated branches balanced with the rest, trunk kept
# The make include may add options of its own tree builder.
set tree_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $clock_fanout {*}$tree_options
report_cts -out_file $reports/cts.rpt

# SRAM clock pins on branches of their own from the trunk
source flow/sram_clock.tcl

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_hold
detailed_placement
check_placement

# reports
estimate_parasitics -placement
timing_reports cts

write_db $out/cts.odb
write_def $out/cts.def
