source flow/settings.tcl
source flow/timing_reports.tcl
set layout_dir $::env(CHECK_LAYOUT_DIR)

# slow corner, functional mode, extracted wires
define_corners slow
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
read_db $layout_dir/final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner slow $layout_dir/final.spef
set block [ord::get_db_block]

# drivers without extracted wires, and those of them on the clock network
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "clock_insertion.tcl: no annotation report"
}
set found 0
set clock_drivers 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} continue
    incr found
    if {[sta::is_clock $pin]} {
        incr clock_drivers
    }
}

# read registers of each macro
set read_macro [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach register [sram_read_registers $inst] {
            dict set read_macro [$register getName] [$inst getName]
        }
    }
}

# clock pins of a master, from its Liberty
proc clock_ports {master} {
    global clock_port_names
    if {![info exists clock_port_names($master)]} {
        set clock_port_names($master) {}
        foreach port [get_lib_pins -quiet */$master/*] {
            if {[get_property $port is_clock]} {
                lappend clock_port_names($master) [get_name $port]
            }
        }
    }
    return $clock_port_names($master)
}

# net driven by a cell without inputs, such as a tie cell
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                return 0
            }
        }
        return 1
    }
    return 0
}

set table [open $::env(CLOCK_TABLE) w]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $table [format "# core_um %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $table "# unannotated_drivers [expr {$unannotated + $partial}] found $found clock $clock_drivers"
puts $table "sink\tkind\tmacro\tx_um\ty_um\trise_arrival_ns"

# late rising arrival of clk at every clock pin
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set ports [clock_ports [$master getName]]
    if {![llength $ports]} continue
    set name [$inst getName]
    set macro -
    if {[$master isBlock]} {
        set kind sram
        set macro $name
    } elseif {[string match ${spare_prefix}* $name]} {
        set kind spare
    } elseif {[get_property [get_cells $name] is_clock_gate]} {
        set kind clock_gate
    } elseif {[dict exists $read_macro $name]} {
        set kind read_register
        set macro [dict get $read_macro $name]
    } else {
        set kind register
    }
    foreach port $ports {
        set iterm [$inst findITerm $port]
        lassign [$iterm getAvgXY] placed x y
        if {!$placed} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set arrival none
        if {[$iterm getNet] ne "NULL"} {
            set times [clock_pin_arrival [get_pins $name/$port] slow]
            if {[llength $times] == 2} {
                set arrival [format %.4f [lindex $times 1]]
            } elseif {[tied [$iterm getNet]]} {
                set arrival tied
            }
        }
        puts $table [format "%s/%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $port $kind $macro \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
        incr count
    }
}
puts $table "# end $count sinks"
close $table
puts "clock_insertion: $count clock sinks written to $::env(CLOCK_TABLE)"
