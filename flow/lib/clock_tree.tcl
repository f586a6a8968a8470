# Clock tree driver sizes

# Raise each tree driver whose slowest load reads over the limit by one size. Where its own input then reads
# over the limit too, its driver is raised with it, and both go back if that is a clock gate or still too slow:
# the tree builder puts small buffers ahead of large ones to balance delay, and these could not drive the larger cell.
proc raise_clock_drivers {cells limit} {
    set raised 0
    foreach cell $cells {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set worst [get_property $output slew_max]
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
        if {$worst <= $limit} continue
        set master [raise_clock_cell $cell]
        if {$master eq ""} continue
        set input [get_pins -of_objects $cell -filter "direction == input"]
        if {[get_property $input slew_max] > $limit} {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
            set driver_master [expr {[llength $driver] ? [raise_clock_cell $driver] : ""}]
            if {$driver_master eq "" || [get_property $input slew_max] > $limit
                || [get_property [get_pins -of_objects $driver -filter "direction == input"] slew_max] > $limit} {
                if {$driver_master ne ""} {
                    replace_cell $driver $driver_master
                }
                replace_cell $cell $master
                continue
            }
            incr raised
        }
        incr raised
    }
    return $raised
}

# Raise a tree buffer or inverter one size and give its former master, or nothing if it is at the largest size
proc raise_clock_cell {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size] || $size >= 16} {
        return ""
    }
    replace_cell $cell $family[expr {$size * 2}]
    return $master
}
