# Clock tree driver sizes

# Raise each tree driver whose slowest load reads over the limit by one size, unless its own input then reads
# over the limit too: a clock gate's output could not drive the larger cell.
proc raise_clock_drivers {cells limit} {
    set raised 0
    foreach cell $cells {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set worst [get_property $output slew_max]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        set master [get_property $cell ref_name]
        if {$worst <= $limit || ![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size] || $size >= 16} {
            continue
        }
        replace_cell $cell $family[expr {$size * 2}]
        if {[get_property [get_pins -of_objects $cell -filter "direction == input"] slew_max] > $limit} {
            replace_cell $cell $master
            continue
        }
        incr raised
    }
    return $raised
}
