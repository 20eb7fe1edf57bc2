set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        # drop what held the port before: tie cells and buffers, up the chain, once nothing else reads them
        $bterm disconnect
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set iterms [$net getITerms]
            if {[llength $iterms] == 0} {
                odb::dbNet_destroy $net
                break
            }
            if {[llength $iterms] > 1 || ![[lindex $iterms 0] isOutputSignal]} {
                break
            }
            set driver [[lindex $iterms 0] getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set input [[$driver findITerm A] getNet]
            } elseif {[string match sg13g2_tie* $master]} {
                set input "NULL"
            } else {
                break
            }
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
    return $bterm
}

# scan flops
set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {![$inst isPlaced]} {
        error "scan_stitch.tcl: [$inst getName] is not placed"
    }
    if {[string match $synchronizer_pattern [$inst getName]]} {
        lappend synchronizer $inst
    } else {
        lappend flops $inst
    }
}

# the synchronizer's first stage is stitched straight into its second, so that it feeds nothing else
set follower [dict create]
foreach first $synchronizer {
    set q_net [[$first findITerm Q] getNet]
    foreach second $synchronizer {
        if {$second ne $first && $q_net ne "NULL" && [[$second findITerm D] getNet] eq $q_net} {
            dict set follower $first $second
        }
    }
}
foreach inst $synchronizer {
    if {![dict exists $follower $inst] && $inst ni [dict values $follower]} {
        error "scan_stitch.tcl: [$inst getName] is in the synchronizer but in no stage pair"
    }
    if {$inst ni [dict values $follower]} {
        lappend flops $inst
    }
}

# read registers of each SRAM
set read_macro [dict create]
foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock]} {
        foreach register [sram_read_registers $macro] {
            dict set read_macro [$register getName] [$macro getName]
        }
    }
}

# chains by location
# Each chain takes a strip of equal count, runs north up its west half and back south down its east half in
# bands of four rows, so that both of its ends lie near the scan pins on the south edge.
set flops [lsort -command {apply {{a b} {
    expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}
}}} $flops]
set total [llength $flops]
set band [expr {round(4 * [[[lindex [$block getRows] 0] getSite] getHeight])}]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {1 -1} {
        set keyed {}
        foreach inst $part {
            lassign [inst_center $inst] x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list [expr {$direction * $row}] $key $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $item 2]
        }
    }
    # Each SRAM's read registers follow one another, because their clock comes late on purpose and a link into
    # one from an ordinary flop needs hold delay. Only the first link into each group is left needing it.
    set grouped {}
    set taken [dict create]
    foreach inst $order {
        set name [$inst getName]
        if {[dict exists $taken $name]} continue
        if {![dict exists $read_macro $name]} {
            lappend grouped $inst
            dict set taken $name 1
            continue
        }
        foreach other $order {
            set other_name [$other getName]
            if {![dict exists $taken $other_name] && [dict exists $read_macro $other_name] &&
                    [dict get $read_macro $other_name] eq [dict get $read_macro $name]} {
                lappend grouped $other
                dict set taken $other_name 1
            }
        }
    }
    set order $grouped

    set stitched {}
    foreach inst $order {
        lappend stitched $inst
        if {[dict exists $follower $inst]} {
            lappend stitched [dict get $follower $inst]
        }
    }
    lappend chains $stitched
}

# stitch
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set stitched [lindex $chains $chain]
    set scan_in [port_net "scan_in\[$chain\]"]
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
    foreach inst $stitched {
        [$inst findITerm SCD] connect $net
        set net [pin_net $inst Q]
    }
    [port_net "scan_out\[$chain\]"] connect $net
    lappend lengths [llength $stitched]
}
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
