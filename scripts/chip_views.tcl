source flow/settings.tcl
source tests/cases/chip_views_floorplan.tcl
set views $::env(VIEWS_DIR)
set out $::env(CHIP_VIEWS_DIR)
set part $::env(CHIP_VIEWS_PART)
file mkdir $out

proc microns {value} {
    expr {$value / double($::dbu)}
}
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

if {$part eq "layout"} {

    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $views/cfr.lef
    read_verilog tests/cases/chip_views_top.v
    link_design chip_views_top
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $block_instance]
    set master [$inst getMaster]
    set block_width [microns [$master getWidth]]
    set block_height [microns [$master getHeight]]
    set problems {}

    # chip outline, block corner on the signal tracks
    set track_x [microns [[$tech findLayer $chip_pin_layer_vertical] getPitch]]
    set track_y [microns [[$tech findLayer $chip_pin_layer_horizontal] getPitch]]
    set block_x [snap $chip_margin_west $track_x]
    set block_y [snap $chip_margin_south $track_y]
    set chip_width [snap [expr {$block_x + $block_width + $chip_margin_east}] $track_x]
    set chip_height [snap [expr {$block_y + $block_height + $chip_margin_north}] $track_y]
    initialize_floorplan -site $site -die_area [list 0 0 $chip_width $chip_height] \
        -core_area [list 0 0 $chip_width $chip_height]
    foreach {layer x_offset x_pitch y_offset y_pitch} $chip_tracks {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
    set_routing_layers -signal $chip_signal_layers

    # block and its halo
    place_macro -macro_name $block_instance -location [list $block_x $block_y] -orientation $block_orientation -exact
    $inst setPlacementStatus FIRM
    set halo [expr {round($block_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
    set outline [$inst getBBox]
    set die [$block getDieArea]
    foreach {side gap} [list west [expr {[$outline xMin] - [$die xMin]}] south [expr {[$outline yMin] - [$die yMin]}] \
            east [expr {[$die xMax] - [$outline xMax]}] north [expr {[$die yMax] - [$outline yMax]}]] {
        if {$gap < $halo} {
            lappend problems "halo crosses the chip's $side edge"
        }
    }

    # signal pins of the abstract by side, each joined to a chip pin of its own name
    set sides {}
    set clock_side ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set pin_box [$mterm getBBox]
        set x0 [microns [$pin_box xMin]]
        set y0 [microns [$pin_box yMin]]
        set x1 [microns [$pin_box xMax]]
        set y1 [microns [$pin_box yMax]]
        set distances [list west $x0 east [expr {$block_width - $x1}] south $y0 north [expr {$block_height - $y1}]]
        set side west
        foreach {candidate distance} $distances {
            if {$distance < [dict get $distances $side]} {
                set side $candidate
            }
        }
        if {[dict get $distances $side] > 0.001} {
            lappend problems "pin $name lies [format %.2f [dict get $distances $side]] um inside the block's $side edge"
        }
        dict lappend sides $side $name
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType [$mterm getIoType]
            $iterm connect $net
        }
        set centre_x [expr {$block_x + ($x0 + $x1) / 2.0}]
        set centre_y [expr {$block_y + ($y0 + $y1) / 2.0}]
        switch $side {
            west { set location [list 0 $centre_y]; set layer $chip_pin_layer_horizontal }
            east { set location [list $chip_width $centre_y]; set layer $chip_pin_layer_horizontal }
            south { set location [list $centre_x 0]; set layer $chip_pin_layer_vertical }
            north { set location [list $centre_x $chip_height]; set layer $chip_pin_layer_vertical }
        }
        place_pin -pin_name [[$net getBTerms] getName] -layer $layer -location $location -force_to_die_boundary
        if {$name eq "clk"} {
            set clock_side $side
            set clock_x [expr {$x0 + $x1 - $block_width}]
        }
    }
    if {$clock_side ne "south" || $clock_x >= 0} {
        lappend problems "clk is not on the block's south edge in its west half"
    }
    set pin_count [llength [concat {*}[dict values $sides]]]
    set side_counts [join [lmap side {west south east north} {
        format "%s %d" $side [expr {[dict exists $sides $side] ? [llength [dict get $sides $side]] : 0}]
    }] ", "]
    set unjoined [lmap iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm getName
    }]
    if {[llength $unjoined]} {
        lappend problems "[llength $unjoined] block pins without a chip net"
    }
    set summary [format \
        "chip %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f) %s, halo %.1f um, %d signal pins (%s)" \
        $chip_width $chip_height $block_width $block_height $block_x $block_y [$inst getOrient] $block_halo \
        $pin_count $side_counts]
    if {[llength $problems]} {
        puts "floorplan: FAIL ([join $problems {; }]; $summary)"
    } else {
        puts "floorplan: PASS ($summary)"
    }

    # supply straps over the block, joined to its TopMetal1 supply pins
    add_global_connection -net VDD -inst_pattern $block_instance -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern $block_instance -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # A macro grid counts the offset from the block's lower edge to the first strap's centre line. -skip_trim keeps
    # every strap across the whole block, where trimming would end it at its last via.
    define_pdn_grid -name block_straps -macro -instances $block_instance -starts_with POWER -grid_over_boundary
    add_pdn_stripe -grid block_straps -layer $strap_layer -width $strap_width -pitch $strap_pitch \
        -offset $strap_power_offset \
        -spacing [expr {$strap_ground_offset - $strap_power_offset - $strap_width}]
    add_pdn_connect -grid block_straps -layers $strap_via_layers
    pdngen -skip_trim

    # straps and vias as drawn, against the straps due and the crossings with the block's pins
    set problems {}
    set tolerance 0.005
    set core_top [expr {$block_height - $block_core_margin}]
    set strap_count 0
    set crossing_count 0
    set via_count 0
    set joined_count 0
    set open {}
    set shorts {}
    foreach net {VDD VSS} offset [list $strap_power_offset $strap_ground_offset] {
        set due {}
        for {set k 0} {$offset + $k * $strap_pitch + $strap_width / 2.0 <= $core_top + $tolerance} {incr k} {
            set centre [expr {$offset + $k * $strap_pitch}]
            if {$centre - $strap_width / 2.0 >= $block_core_margin - $tolerance} {
                lappend due [format %.3f $centre]
            }
        }
        set straps {}
        set vias {}
        set strap_boxes($net) {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    lappend vias [list [expr {([$shape xMin] + [$shape xMax]) / 2}] \
                        [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                    continue
                }
                if {[[$shape getTechLayer] getName] ne $strap_layer} {
                    lappend problems "$net has a shape on [[$shape getTechLayer] getName]"
                    continue
                }
                set centre [format %.3f [expr {[microns [expr {[$shape yMin] + [$shape yMax]}]] / 2.0 - $block_y}]]
                set width [microns [expr {[$shape yMax] - [$shape yMin]}]]
                if {abs($width - $strap_width) > $tolerance} {
                    lappend problems "$net strap at y = $centre is $width um wide"
                }
                if {[$shape xMin] > [$outline xMin] || [$shape xMax] < [$outline xMax]} {
                    lappend problems "$net strap at y = $centre does not cross the whole block"
                }
                lappend straps $centre
                lappend strap_boxes($net) $shape
            }
        }
        set straps [lsort -real $straps]
        if {$straps ne $due} {
            lappend problems "$net straps at y = [join $straps {, }] in block coordinates, due at [join $due {, }]"
        }
        incr strap_count [llength $straps]
        incr via_count [llength $vias]
        set via_points($net) $vias
    }
    foreach mterm [$master getMTerms] {
        set net [$mterm getSigType]
        if {$net ni {POWER GROUND}} continue
        set net [expr {$net eq "POWER" ? "VDD" : "VSS"}]
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set x0 [expr {[$shape xMin] + [$outline xMin]}]
                set y0 [expr {[$shape yMin] + [$outline yMin]}]
                set x1 [expr {[$shape xMax] + [$outline xMin]}]
                set y1 [expr {[$shape yMax] + [$outline yMin]}]
                foreach point $via_points($other) {
                    lassign $point x y
                    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                        lappend shorts "([microns $x], [microns $y])"
                    }
                }
                foreach strap $strap_boxes($net) {
                    if {[$strap yMax] <= $y0 || [$strap yMin] >= $y1} continue
                    if {[$strap xMax] <= $x0 || [$strap xMin] >= $x1} continue
                    incr crossing_count
                    set joined 0
                    foreach point $via_points($net) {
                        lassign $point x y
                        if {$x > $x0 && $x < $x1 && $y > [$strap yMin] && $y < [$strap yMax]} {
                            set joined 1
                            break
                        }
                    }
                    if {$joined} {
                        incr joined_count
                    } else {
                        lappend open "$net at ([microns $x0], [microns [$strap yMin]])"
                    }
                }
            }
        }
    }
    if {!$crossing_count} {
        lappend problems "no strap crosses a supply pin of the block"
    }
    if {[llength $open]} {
        lappend problems "[llength $open] crossings without a via, first [lindex $open 0]"
    }
    if {[llength $shorts]} {
        lappend problems "[llength $shorts] vias on a pin of the other net, first at [lindex $shorts 0]"
    }

    # one chip supply pin a net, on its lowest strap, so that the connectivity check must find every other strap
    # through the block's pins
    foreach net {VDD VSS} {
        if {![llength $strap_boxes($net)]} continue
        set lowest [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $strap_boxes($net)] 0]
        set bterm [odb::dbBTerm_create [$block findNet $net] $net]
        $bterm setIoType INOUT
        $bterm setSigType [[$block findNet $net] getSigType]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $strap_layer] \
            [$lowest xMin] [$lowest yMin] [$lowest xMax] [$lowest yMax]
        $bpin setPlacementStatus FIRM
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
            lappend problems "check_power_grid -net $net: $message"
        }
    }
    set summary "$strap_count straps on $strap_layer, $joined_count of $crossing_count crossings with the block's\
        supply pins joined, $via_count vias"
    if {[llength $problems]} {
        puts "grid: FAIL ([join [lrange $problems 0 9] {; }]; $summary)"
    } else {
        puts "grid: PASS ($summary, check_power_grid clean on VDD and VSS)"
    }

    # every signal net routed to its end
    set problems {}
    set signal_nets [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]
    set violations 0
    set antennas 0
    # A pin that the abstract hides overflows the global route. The route goes on, so that the detailed router
    # names the net.
    set failed [catch {
        global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion
    } message]
    if {$failed} {
        lappend problems "global route: $message"
    } elseif {[catch {detailed_route -output_drc $out/route_drc.rpt -verbose 1} message]} {
        lappend problems "detailed route: $message"
    } else {
        set violations [drt::detailed_route_num_drvs]
        set antennas [check_antennas -report_file $out/antennas.rpt]
    }

    # nets named in the router's violations
    if {$violations} {
        set file [open $out/route_drc.rpt]
        set nets [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
        close $file
        lappend problems "$violations router violations on [join [lmap net $nets { string range $net 4 end }] {, }]"
    }
    if {$antennas} {
        lappend problems "$antennas antenna violations"
    }
    set unrouted [lmap net $signal_nets { if {[$net getWire] ne "NULL"} continue; $net getName }]
    if {[llength $unrouted]} {
        lappend problems "[llength $unrouted] nets without wires ([join [lrange $unrouted 0 4] {, }])"
    }
    write_def $out/chip.def
    write_verilog $out/chip.v

    # extraction refuses a net that is open or shorted
    if {[catch {extract_parasitics -ext_model_file $rc_rules} message]} {
        lappend problems "extraction: $message"
    } else {
        write_spef $out/chip.spef
    }
    set length 0
    foreach net $signal_nets {
        if {[$net getWire] ne "NULL"} {
            set length [expr {$length + [[$net getWire] getLength]}]
        }
    }
    set summary [format "%d nets, %d router violations, %d antenna violations, %.0f um of wire" \
        [llength $signal_nets] $violations $antennas [microns $length]]
    if {[llength $problems]} {
        puts "route: FAIL ([join $problems {; }]; $summary)"
    } else {
        puts "route: PASS ($summary)"
    }
}

# figures of one pin: direction, setup and hold slack, late and early arrival
proc pin_figures {pin} {
    set figures [list [get_property $pin direction]]
    foreach property {slack_max slack_min arrival_max arrival_min} {
        lappend figures [get_property $pin $property]
    }
    return $figures
}

if {$part eq "block"} {

    # the block's own timing, from its netlist, parasitics and constraints
    set corner $::env(CHIP_VIEWS_CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $kit/libs.ref/sg13g2_sram/lef/$master.lef
    }
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_verilog $views/cfr.v
    link_design cfr
    read_spef $views/cfr.spef
    read_sdc $views/cfr.sdc

    # The models are written with scan_mode alone held at 0, so the block is timed here the same way.
    set constraints [read [set file [open $views/cfr.sdc]]]
    close $file
    set held [regexp -all -inline {set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $constraints]
    foreach {line port} $held {
        unset_case_analysis [get_ports $port]
    }
    set_case_analysis 0 [get_ports scan_mode]
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $constraints]]
    if {[llength $references] != 1} {
        error "chip_views.tcl: $views/cfr.sdc names [llength $references] reference pins, not one"
    }
    regexp {\{([^\}]+)\}} [lindex $references 0] -> reference

    set table [open $out/block_$corner.tsv w]
    puts $table [join [list reference $reference [get_property [get_pins $reference] arrival_max_rise] \
        [get_property [get_pins $reference] arrival_min_rise]] \t]
    foreach port [concat [all_inputs] [all_outputs]] {
        puts $table [join [concat port [get_full_name $port] [pin_figures $port]] \t]
    }
    close $table
}

if {$part eq "chip"} {

    # the chip's timing with the block's model, budgets counted from the block's own clock arrival
    set corner $::env(CHIP_VIEWS_CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $views/cfr.lef
    read_liberty [lsearch -inline -glob [set ${corner}_libs] *sg13g2_stdcell_*]
    read_liberty $views/cfr_$corner.lib
    read_def $out/chip.def
    read_spef $out/chip.spef
    set file [open $out/block_$corner.tsv]
    lassign [split [gets $file] \t] kind reference late early
    close $file
    set ::env(CHIP_VIEWS_CLOCK_ARRIVAL) [expr {($late + $early) / 2.0}]
    read_sdc tests/cases/chip_views_constraints.sdc

    # every signal pin of the block with its port group
    set groups {}
    set port_groups {composite_inputs composite_outputs packet_inputs packet_outputs status_outputs test_inputs
        test_outputs}
    foreach group $port_groups {
        foreach port [set ::$group] {
            dict set groups [get_full_name $port] $group
        }
    }
    set block [ord::get_db_block]
    set inst [$block findInst $block_instance]
    set table [open $out/chip_$corner.tsv w]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set name [[$iterm getMTerm] getName]
        if {$name eq "clk"} continue
        set net [[$iterm getNet] getName]
        set group [expr {[dict exists $groups $net] ? [dict get $groups $net] : "none"}]
        puts $table [join [concat pin $name $group [pin_figures [get_pins $block_instance/$name]]] \t]
    }
    close $table
    foreach {side check} {max setup min hold} {
        report_checks -path_delay $side -group_path_count 5 -digits 3 -format full_clock_expanded \
            > $out/chip_${corner}_$check.rpt
    }
}
