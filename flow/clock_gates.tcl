# Each clock gate is moved to the centre of the registers that it clocks, found through its gated clock net, so
# that the tree under it starts among them. Detailed placement legalizes it.
set gate_count 0
set gate_distance 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {$sinks == 0} {
        error "clock gate [$inst getName] clocks nothing"
    }
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {round($sum_x / $sinks - $width / 2.0)}]
    set y [expr {round($sum_y / $sinks - $height / 2.0)}]
    set gate_distance [expr {$gate_distance + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gate_count
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "clock gates: %d moved to the centre of their registers, %.1f um on average" \
    $gate_count [expr {$gate_count ? $gate_distance / $gate_count / $dbu : 0}]]
