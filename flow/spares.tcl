# Spare cells for fixes in metal alone (specification, Spare cells)
# Added after the scan swap, so that no spare flop becomes a scan flop or joins a chain, and before the power
# grid's global connection, which joins their supply pins. Groups stand on an even grid over the free rows and at
# the control units' anchors, each as two rows of cells on free sites found by query of the rows, the placed
# cells and the blockages. Every spare input is tied to a tie cell of its own group; outputs stay open. Each
# spare is fixed, and once the grid has joined its supply pins, protect_spares marks it do-not-touch with its tie
# nets, so that no later stage moves, resizes, removes or uses it.
file mkdir $::env(FLOW_DIR)/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# the group's rows of masters, and their widths in sites
set spare_row_masters {}
set spare_row_sites {}
foreach masters $spare_rows {
    set objects {}
    set sites 0
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares.tcl: no master $name"
        }
        lappend objects $master
        incr sites [expr {[$master getWidth] / $site_width_dbu}]
    }
    lappend spare_row_masters $objects
    lappend spare_row_sites $sites
}
if {[llength $spare_rows] != 2} {
    error "spares.tcl: a group has two rows of cells"
}
set group_sites [tcl::mathfunc::max {*}$spare_row_sites]
set group_width [expr {$group_sites * $site_width_dbu}]

# rows by their lower edge, as lists of x spans
set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_spans]]

# what a group may not overlap: placed cells and macros (their halos have no rows) and every blockage, since the
# clock and scan channels' soft blockages keep room for the trunk and the scan port buffers
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# free x spans of one row, site-aligned, with every obstacle cut out
proc free_spans {y} {
    set spans [dict get $::row_spans $y]
    foreach obstacle $::obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= $y || $oy0 >= $y + $::row_height_dbu} continue
        set cut {}
        foreach span $spans {
            lassign $span x0 x1
            if {$ox1 <= $x0 || $ox0 >= $x1} {
                lappend cut $span
                continue
            }
            if {$ox0 > $x0} { lappend cut [list $x0 $ox0] }
            if {$ox1 < $x1} { lappend cut [list $ox1 $x1] }
        }
        set spans $cut
    }
    return $spans
}

# the place nearest (x, y) where a group's two rows fit, within the search distance; empty if none
proc group_place {x y} {
    set search [expr {round($::spare_search * $::dbu)}]
    set core_x0 [$::core xMin]
    set best {}
    set best_distance {}
    foreach y0 $::row_ys {
        set y1 [expr {$y0 + $::row_height_dbu}]
        if {![dict exists $::row_spans $y1]} continue
        set dy [expr {abs($y0 + $::row_height_dbu - $y)}]
        if {$dy > $search} continue
        foreach lower [free_spans $y0] {
            foreach upper [free_spans $y1] {
                set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
                # site-aligned start nearest the centre that leaves the group inside the span
                set first [expr {$core_x0 + (($x0 - $core_x0 + $::site_width_dbu - 1) / $::site_width_dbu) * $::site_width_dbu}]
                set last [expr {$x1 - $::group_width}]
                if {$last < $first} continue
                set want [expr {$x - $::group_width / 2}]
                set start [expr {$core_x0 + round(double($want - $core_x0) / $::site_width_dbu) * $::site_width_dbu}]
                set start [expr {min(max($start, $first), $last - ($last - $core_x0) % $::site_width_dbu)}]
                if {$start < $first} continue
                set dx [expr {abs($start + $::group_width / 2 - $x)}]
                if {$dx > $search} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best [list $start $y0]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# one group: cells placed, fixed and untouchable, inputs tied, outputs open
set spare_cells 0
set spare_area 0
set spare_ties 0
proc add_group {index x y} {
    set name [format "%sg%03d" $::spare_prefix $index]
    set ties {}
    set inputs {}
    set count [dict create]
    foreach masters $::spare_row_masters row {0 1} {
        set row_y [expr {$y + $row * $::row_height_dbu}]
        set orient [dict get $::row_orient $row_y]
        set cell_x $x
        foreach master $masters {
            set kind [string map {sg13g2_ {}} [$master getName]]
            set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
            dict set count $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $::block $master ${name}_${kind}_$number]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            incr ::spare_cells
            set ::spare_area [expr {$::spare_area + [$master getWidth] * [$master getHeight]}]
            if {[string match sg13g2_tie* [$master getName]]} {
                set pin [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
                set net [odb::dbNet_create $::block ${name}_${kind}_${number}_net]
                [$inst findITerm $pin] connect $net
                lappend ties [list [$master getName] $net 0 $cell_x]
                incr ::spare_ties
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
                    set high [expr {[$master getName] in $::spare_tie_high_masters}]
                    lappend inputs [list $high [$inst findITerm [$mterm getName]] $cell_x]
                }
            }
        }
    }
    # each input on the tie of its value with the fewest loads, the nearer one first
    foreach input $inputs {
        lassign $input high iterm input_x
        set want [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set chosen -1
        for {set i 0} {$i < [llength $ties]} {incr i} {
            lassign [lindex $ties $i] master net loads tie_x
            if {$master ne $want || $loads >= $::spare_tie_fanout} continue
            if {$chosen < 0} {
                set chosen $i
                continue
            }
            lassign [lindex $ties $chosen] - - best_loads best_x
            if {$loads < $best_loads || ($loads == $best_loads && abs($tie_x - $input_x) < abs($best_x - $input_x))} {
                set chosen $i
            }
        }
        if {$chosen < 0} {
            error "spares.tcl: $name has no $want with a free load for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign [lindex $ties $chosen] master net loads tie_x
        $iterm connect $net
        lset ties $chosen 2 [expr {$loads + 1}]
    }
    lappend ::obstacles [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height_dbu}]]
    return $name
}

# even grid over the core, then the anchors
set groups {}
set skipped {}
lassign $spare_pitch pitch_x pitch_y
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(($core_x1 - $core_x0) / $pitch_x)}]
set lines [expr {int(($core_y1 - $core_y0) / $pitch_y)}]
set margin_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $pitch_x) / 2.0}]
set margin_y [expr {($core_y1 - $core_y0 - ($lines - 1) * $pitch_y) / 2.0}]
set wanted {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend wanted [list grid [expr {$core_x0 + $margin_x + $column * $pitch_x}] \
            [expr {$core_y0 + $margin_y + $line * $pitch_y}]]
    }
}
set anchor_file [open $spare_anchors]
foreach text [split [read $anchor_file] "\n"] {
    if {[string match "#*" $text] || [string trim $text] eq ""} continue
    if {[llength $text] != 5} {
        error "spares.tcl: unparsed anchor line '$text'"
    }
    lassign $text unit part x y
    lappend wanted [list $unit $x $y]
}
close $anchor_file

set index 0
set report [open $::env(FLOW_DIR)/reports/spare_groups.txt w]
puts $report "# group, wanted for, wanted x and y, placed x and y of its lower-left corner (um)"
foreach item $wanted {
    lassign $item reason x y
    set place [group_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$place eq ""} {
        lappend skipped $item
        continue
    }
    lassign $place gx gy
    set name [add_group $index $gx $gy]
    puts $report [format "%s %s %.1f %.1f %.2f %.2f" $name $reason $x $y [expr {$gx / double($dbu)}] \
        [expr {$gy / double($dbu)}]]
    lappend groups $name
    incr index
}
close $report
if {[llength $groups] == 0} {
    error "spares.tcl: no spare group found room"
}
puts [format "spares: %d groups (%d on the grid of %.0f by %.0f um, %d at anchors), %d cells, %d tie cells, %.0f um2" \
    [llength $groups] [expr {[llength $groups] - [llength [lsearch -all -not -index 0 $wanted grid]] + \
        [llength [lsearch -all -not -index 0 $skipped grid]]}] $pitch_x $pitch_y \
    [expr {[llength [lsearch -all -not -index 0 $wanted grid]] - [llength [lsearch -all -not -index 0 $skipped grid]]}] \
    $spare_cells $spare_ties [expr {$spare_area / double($dbu * $dbu)}]]
puts "spares: [llength $skipped] grid points without room within $spare_search um (macros, halos, channels)"
foreach item $skipped {
    if {[lindex $item 0] ne "grid"} {
        error "spares.tcl: no room for the anchor $item"
    }
}

# after the grid's global connection, which cannot join the supply pins of a do-not-touch cell
proc protect_spares {} {
    set cells 0
    set nets 0
    foreach inst [$::block getInsts] {
        if {![string match ${::spare_prefix}* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                if {[$iterm isInputSignal]} {
                    error "spares.tcl: [$inst getName]/[[$iterm getMTerm] getName] is open"
                }
                continue
            }
            if {[$net isSpecial]} continue
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                incr nets
            }
        }
        $inst setDoNotTouch 1
        incr cells
    }
    puts "spares: $cells cells and $nets tie nets fixed and marked do-not-touch"
}
