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

# Sinks of the clock trees by the net that drives them, each as {x y} in microns
proc clock_sinks_by_net {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set sinks [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]]} continue
        set term [sta::sta_to_db_pin $pin]
        set box [[$term getInst] getBBox]
        dict lappend sinks [[$term getNet] getName] \
            [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $sinks
}

# Leaf span for a full leaf at the sinks' own density
# Each sink's density is that of its own net's sinks in the 3 x 3 tiles round it, since a leaf takes the sinks
# of one net only, and gated and free registers lie mixed. The span is the half-perimeter of the square that
# holds fill sinks at the median sink's density, which is how the tree builder measures a cluster's diameter,
# in whole microns. It stays under limit.
proc leaf_diameter {fill tile limit} {
    set densities {}
    dict for {net points} [clock_sinks_by_net] {
        set tiles [dict create]
        foreach point $points {
            lassign $point x y
            dict incr tiles "[expr {int(floor($x / $tile))}] [expr {int(floor($y / $tile))}]"
        }
        foreach point $points {
            lassign $point x y
            set column [expr {int(floor($x / $tile))}]
            set row [expr {int(floor($y / $tile))}]
            set count 0
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set key "[expr {$column + $dx}] [expr {$row + $dy}]"
                    if {[dict exists $tiles $key]} {
                        incr count [dict get $tiles $key]
                    }
                }
            }
            lappend densities [expr {$count / (9.0 * $tile * $tile)}]
        }
    }
    set densities [lsort -real $densities]
    set median [lindex $densities [expr {[llength $densities] / 2}]]
    set quartile [lindex $densities [expr {[llength $densities] / 4}]]
    set diameter [expr {min(int($limit), round(2.0 * sqrt($fill / $median)))}]
    puts [format "flow: %d sinks, own-net density %.0f per mm2 at the median, %.0f at the lower quartile,\
        leaves of %d sinks span %.0f um" [llength $densities] [expr {$median * 1e6}] [expr {$quartile * 1e6}] \
        $fill $diameter]
    return $diameter
}

# Gate behind each sink's clock, through the tree's buffers: the enable net of the nearest clock gate, or
# the clock's source net where no gate stands between
proc clock_gate_of_net {net cache_name} {
    upvar #0 $cache_name cache
    set name [get_full_name $net]
    if {[info exists cache($name)]} {
        return $cache($name)
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set gate "source $name"
    if {[llength $driver]} {
        set cell [get_cells -of_objects $driver]
        set enable [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GATE"]
        if {[llength $enable]} {
            set gate "gate [get_full_name [get_nets -of_objects $enable]]"
            dict lappend ::clock_gate_cells [lindex $gate 1] [get_full_name $cell]
        } elseif {[llength [set input [get_pins -of_objects $cell -filter "direction == input"]]] == 1} {
            set gate [clock_gate_of_net [get_nets -of_objects $input] $cache_name]
        } else {
            set gate "cell [get_full_name $cell]"
        }
    }
    set cache($name) $gate
    return $gate
}

proc clock_gates_of_sinks {} {
    array unset ::clock_gate_cache
    set ::clock_gate_cells [dict create]
    set gates [dict create]
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]]} continue
        dict set gates [get_full_name $pin] [clock_gate_of_net [get_nets -of_objects $pin] ::clock_gate_cache]
    }
    return $gates
}

# Stop if the built tree moved any sink to another gate or off its gate
# A gated unit must hang from its gate as a whole subtree, so that stopping the gate stops its part of the
# tree. Gate copies share their enable, so a sink may move between a gate and its copy.
proc check_clock_gates_kept {before} {
    set after [clock_gates_of_sinks]
    set moved 0
    set gated [dict create]
    dict for {pin gate} $before {
        set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "none"}]
        if {$now ne $gate} {
            if {$moved < 10} {
                puts "flow: $pin was behind $gate, now $now"
            }
            incr moved
        }
        if {[lindex $gate 0] eq "gate"} {
            dict incr gated [lindex $gate 1]
        }
    }
    dict for {enable count} $gated {
        puts "flow: $count sinks behind [join [lsort -unique [dict get $::clock_gate_cells $enable]] {, }]"
    }
    if {$moved} {
        error "flow: $moved clock sinks changed their gate in the tree"
    }
    puts "flow: [dict size $before] clock sinks keep their gates"
}

# Take each macro's BIST clock pin off the clock net before the tree is built, as pairs of it and its port's clock pin
# Each wrapper ties a port's BIST clock pin to the net of the port's clock pin. The tree builder takes the two
# as separate sinks and gave the response macros' BIST clock pins leaf buffers of their own, while the timer
# times a BIST read by the port's clock pin alone.
proc detach_bist_clock_pins {} {
    set pairs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![regexp {^(\w+)_BIST_CLK$} [[$term getMTerm] getName] -> port]} continue
            set clock [$inst findITerm ${port}_CLK]
            if {$clock eq "NULL" || [$term getNet] eq "NULL" || [$term getNet] ne [$clock getNet]} {
                error "flow: [$inst getName]/[[$term getMTerm] getName] is not on the net of ${port}_CLK"
            }
            $term disconnect
            lappend pairs $term $clock
        }
    }
    return $pairs
}

# Put each BIST clock pin back on its port's clock pin's net, now a leaf of the tree
proc attach_bist_clock_pins {pairs} {
    foreach {term clock} $pairs {
        $term connect [$clock getNet]
    }
    return [expr {[llength $pairs] / 2}]
}

# Clock trunk nets, which drive tree cells and no register clock pin, whose pins' bounding box spans at least
# min_span um in half perimeter
proc long_clock_trunks {min_span} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set trunks {}
    foreach cell [get_cells clkbuf_*] {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $net] != 1} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {![llength $loads] || [llength [lmap load $loads { expr {[get_property $load is_register_clock] ? $load : [continue]} }]]} {
            continue
        }
        set xs {}
        set ys {}
        foreach pin [[$block findNet [get_full_name $net]] getITerms] {
            set box [[$pin getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span >= $min_span} {
            lappend trunks [get_full_name $net]
        }
    }
    return $trunks
}

# Give each long tree net a second driver beside its first, and share the loads between them
# A tree net (driven by a tree buffer or by a clock's buffer in the response row's gap) whose pins span min_span um or more gets a copy of its driver on the same input, placed at the
# driver, and the copy takes the loads on the far half of the net's longer side. Loads of one cell stay
# together, so that an SRAM's clock and BIST clock pins keep one net. Both drivers sit at the same level of
# the tree, so no path gains a cell. Returns the number of copies.
proc split_long_clock_nets {min_span} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set copies 0
    foreach cell [get_cells {clkbuf_* clkcross_*}] {
        set inst [$block findInst [get_full_name $cell]]
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
            if {[$term isOutputSignal]} {
                set output $term
            } elseif {[$term isInputSignal]} {
                set input $term
            }
        }
        if {$input eq "" || $output eq ""} continue
        set net [$output getNet]
        set loads [dict create]
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                dict lappend loads [$term getInst] $term
            }
        }
        if {[dict size $loads] < 2} continue
        set places {}
        set xs {}
        set ys {}
        foreach load_inst [concat [list $inst] [dict keys $loads]] {
            set box [$load_inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend xs $x
            lappend ys $y
            if {$load_inst ne $inst} {
                lappend places [list $load_inst $x $y]
            }
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height < $min_span} continue

        # The far half along the longer side, seen from the driver
        set axis [expr {$width >= $height ? 1 : 2}]
        set origin [lindex [list {} [lindex $xs 0] [lindex $ys 0]] $axis]
        set sorted [lsort -real -index end [lmap place $places {
            list {*}$place [expr {abs([lindex $place $axis] - $origin)}]
        }]]
        set far [lrange $sorted [expr {[llength $sorted] / 2}] end]

        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy"]
        set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
        $copy_net setSigType [$net getSigType]
        lassign [$inst getLocation] x y
        $copy setOrient [$inst getOrient]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach place $far {
            foreach term [dict get $loads [lindex $place 0]] {
                $term disconnect
                $term connect $copy_net
            }
        }
        incr copies
    }
    return $copies
}
