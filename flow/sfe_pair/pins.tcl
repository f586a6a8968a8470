# Pin placement

# Centre and layer of a stripe's pin, in the pair's coordinates
proc stripe_pin {instance pin} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set iterm [[$block findInst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "pins: $instance has no pin $pin"
    }
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    return [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}] \
        [[$shape getTechLayer] getName]]
}

# Sort the ports by the stripe pin that each one feeds
# Outer halo and ring ports sit at the height of their stripe pin, so that pairs abut as the stripes do.
# Stream and scan ports sit under their stripe pin, and the common ports halfway between the stripes.
set common_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set west_ports {}
set east_ports {}
set south_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^s0_(halo_w_.*|ring_in_.*)$} $name -> pin]} {
        lappend west_ports [list $name u_stripe0 $pin]
    } elseif {[regexp {^s1_(halo_e_.*|ring_out_.*)$} $name -> pin]} {
        lappend east_ports [list $name u_stripe1 $pin]
    } elseif {[regexp {^s([01])_(.*)$} $name -> stripe pin]} {
        lappend south_ports [list $name u_stripe$stripe $pin]
    } elseif {$name ni $common_ports} {
        error "pins: no place for port $name"
    }
}

# West and east edges
foreach {ports x} [list $west_ports 0 $east_ports $die_width] {
    foreach entry $ports {
        lassign $entry name instance pin
        lassign [stripe_pin $instance $pin] - y layer
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    }
}
puts "pins: [llength $west_ports] on the west edge, [llength $east_ports] on the east edge"

# South edge
foreach entry $south_ports {
    lassign $entry name instance pin
    lassign [stripe_pin $instance $pin] x - layer
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
}
set common_pitch 12.48
set middle [expr {$stripe_x + $stripe_width}]
set common_first [expr {$middle - 0.5 * ([llength $common_ports] - 1) * $common_pitch}]
set index 0
foreach name $common_ports {
    set x [expr {$common_first + $index * $common_pitch}]
    lassign [stripe_pin u_stripe0 $name] - - layer
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
}
puts "pins: [expr {[llength $south_ports] + [llength $common_ports]}] on the south edge, the common ones from x [format %.2f $common_first] um"

# Check that every port has a pin and that the south pins keep apart
set south_x {}
foreach port [$block getBTerms] {
    if {![llength [$port getBPins]]} {
        error "pins: port [$port getName] has no pin"
    }
    set box [$port getBBox]
    if {[$box yMin] == 0} {
        lappend south_x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
    }
}
set south_x [lsort -real $south_x]
set closest $die_width
foreach left [lrange $south_x 0 end-1] right [lrange $south_x 1 end] {
    set closest [expr {min($closest, $right - $left)}]
}
if {$closest < 1.0} {
    error "pins: south pins only [format %.2f $closest] um apart"
}
