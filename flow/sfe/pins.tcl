# Pin placement

# Port names of a bus in bit order, or the scalar port itself
proc port_bits {name} {
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        set port_name [$port getName]
        if {$port_name eq $name} {
            return [list $name]
        }
        if {[regexp {^(.*)\[([0-9]+)\]$} $port_name -> base bit] && $base eq $name} {
            lappend bits [list $bit $port_name]
        }
    }
    if {![llength $bits]} {
        error "pins: no port $name"
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

proc edge_pins {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[port_bits $name]
    }
    return $pins
}

# South edge, west to east, bit 0 of each bus first
set south_pins [edge_pins {
    pix_tdata pix_tvalid pix_tuser pix_tlast
    spot_tdata spot_tvalid spot_tlast spot_tready
    res_tdata res_tvalid res_tlast res_tready
    clk ring_clk rst_n ring_rst_n scan_en test_mode
    scan_in scan_out
}]

# West edge, south to north; the east edge takes each partner at the same height
set west_pins [edge_pins {
    halo_w_in_data halo_w_in_valid halo_w_in_start
    halo_w_out_data halo_w_out_valid halo_w_out_start
    ring_in_data ring_in_valid ring_in_sop
}]
set east_pins [edge_pins {
    halo_e_out_data halo_e_out_valid halo_e_out_start
    halo_e_in_data halo_e_in_valid halo_e_in_start
    ring_out_data ring_out_valid ring_out_sop
}]
if {[llength $west_pins] != [llength $east_pins]} {
    error "pins: [llength $west_pins] west pins against [llength $east_pins] east pins"
}

# Check that every port has a place
set placed [llength [concat $south_pins $west_pins $east_pins]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} {
    error "pins: $placed of $ports ports have a place"
}

# Spread the south pins over the middle 84% of the edge on Metal2 tracks
set south_pitch [expr {floor(0.84 * $die_width / ([llength $south_pins] - 1) / 0.48) * 0.48}]
set south_first [expr {round(($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2 / 0.48) * 0.48}]
set index 0
foreach pin $south_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list [expr {$south_first + $index * $south_pitch}] 0] \
        -pin_size {0.2 1.0} -force_to_die_boundary
    incr index
}
puts "pins: [llength $south_pins] on the south edge from x [format %.2f $south_first] um, pitch [format %.2f $south_pitch] um"

# Place west and east pins in pairs on Metal3 tracks, in the southern half below the macros
set side_first 60.06
set side_pitch 5.04
set index 0
foreach west $west_pins east $east_pins {
    set y [expr {$side_first + $index * $side_pitch}]
    place_pin -pin_name $west -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
}
set side_last [expr {$side_first + ($index - 1) * $side_pitch}]
puts "pins: [llength $west_pins] pairs on the west and east edges from y [format %.2f $side_first] to [format %.2f $side_last] um"
if {$side_last > $die_height / 2} {
    error "pins: side pins reach y $side_last, above the southern half"
}
