source flow/settings.tcl
set layout $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set part $::env(VIEWS_PART)

# one corner a session, since with both corners loaded the fast model takes figures of the slow one
set corner [expr {$part eq "abstract" ? "slow" : $part}]
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $layout/final.odb
read_spef $layout/final.spef
set ::clock_tree_built 1

if {$part eq "abstract"} {

    # abstract, every layer of the block closed over the die
    write_abstract_lef -bloat_occupied_layers $views/cfr.lef

    # netlist without supplies and fill
    write_verilog -remove_cells $fill_cells $views/cfr.v

    # func constraints, port budgets resolved on the extracted layout at the slow corner
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    write_sdc $views/cfr.sdc

} else {

    # The model is written without the port drivers, whose delay it would otherwise carry into every arc, and with
    # scan_en free, so that the scan ports keep their arcs. scan_mode is held at 0: with it free, the scan-mode
    # reset bypass gives rst_n a recovery check at every flop at the functional period, which no mode has, since
    # the tester drives that path only in shift at 25 MHz.
    set ::env(SIGNOFF_MODE) layout
    set ::env(PORT_DRIVERS) 0
    read_sdc $sdc_file
    set_case_analysis 0 [get_ports scan_mode]
    # the layout mode's own exceptions on the static and reset pins steer repair only, and a model must keep
    # rst_n's recovery check at the synchronizer
    unset_path_exceptions -from [get_ports {rst_n scan_mode}]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name cfr_$corner $views/cfr_$corner.lib

}
