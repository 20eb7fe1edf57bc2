# ports by name
proc ports {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "pins.tcl: no port matches $args"
    }
    return $names
}

# every signal pin where release 1.1 has it
# The pin placer's choice within each edge's span follows the netlist, so the grade places each pin from the
# table of release 1.1's pins and its abstract keeps release 1.1's pins.
set table [open $pin_places]
set placed 0
while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    if {[$::block findBTerm $name] eq "NULL"} {
        error "pins.tcl: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr placed
}
close $table
set signal_ports 0
foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pins.tcl: $pin_places places $placed pins of $signal_ports signal ports"
}
puts "floorplan: $placed signal pins placed from $pin_places"
