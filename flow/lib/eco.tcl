# Engineering change steps on a routed database

# Wire capacitance of each corner against the nominal extraction
# Sign-off extracts its slow corner with maximum RC and its fast corner with minimum RC, 12% over and under
# nominal, as the clock check scales it too.
set eco_wire_capacitance {slow 1.12 fast 0.88}
set eco_folder $build/eco
set eco_changes {inserted {} resized {} moved {} removed {} nets {}}
set eco_rounds 0
set eco_design_violators -1

# Clock tree pins are fixed from 3 ps under the limit
# A first version fixed pins over the limit alone, and its buffer among far loads ended at 0.1200 ns, with
# nothing in hand against the wires that later rounds and fill lay beside it.
set eco_clock_slew_margin 0.003

# Setup and hold margins at sign-off's wire values, and whether hold repair leaves met endpoints alone, which a
# level may set
set eco_setup_margin 0.0
set eco_hold_margin 0.0
set eco_hold_missed_only 0

# Extract the routed nets and time each corner with its sign-off wire values
proc eco_extract {} {
    file mkdir $::eco_folder
    extract_for_timing
    write_spef $::eco_folder/nominal.spef
    set channel [open $::eco_folder/nominal.spef]
    set text [read $channel]
    close $channel
    dict for {corner factor} $::eco_wire_capacitance {
        set scaled $text
        if {[regsub -all -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
            error "eco: $::eco_folder/nominal.spef has no single '*C_UNIT 1 PF' line"
        }
        set channel [open $::eco_folder/$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $::eco_folder/$corner.spef
    }
}

# Pins of the clock trees, from each clock's source through buffers, inverters and gates to the sinks
proc clock_tree_pins {} {
    set seen [dict create]
    set drivers {}
    foreach clock [all_clocks] {
        lappend drivers {*}[get_property $clock sources]
    }
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        if {[dict exists $seen [get_full_name $driver]]} continue
        dict set seen [get_full_name $driver] $driver
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
            if {[dict exists $seen [get_full_name $load]]} continue
            dict set seen [get_full_name $load] $load
            if {[get_property $load is_register_clock]} continue
            foreach output [get_pins -quiet -of_objects [$load instance] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend drivers $output
                }
            }
        }
    }
    return [dict values $seen]
}

# Tree pins over the clock path limit, worst first, as {slew name} pairs
proc clock_slew_violators {limit} {
    set over {}
    foreach pin [clock_tree_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} {
            lappend over [list $slew [get_full_name $pin]]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

# Figures that the change list gives before and after
proc eco_figures {limit} {
    set worst 0.0
    set worst_pin none
    set over 0
    foreach pin [clock_tree_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    return [dict create \
        setup [sta::worst_slack -max] \
        setup_endpoints [sta::endpoint_violation_count max] \
        hold [sta::worst_slack -min] \
        hold_endpoints [sta::endpoint_violation_count min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        clock_slew $worst \
        clock_slew_pin $worst_pin \
        clock_over $over]
}

proc figure_text {figures} {
    dict with figures {
        return "setup [format %+.3f $setup] ns ($setup_endpoints failing), hold [format %+.3f $hold] ns\
            ($hold_endpoints failing), slew $slew, capacitance $capacitance, fanout $fanout violators,\
            clock tree slew [format %.4f $clock_slew] ns ($clock_over over)"
    }
}

proc signal_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# Placement and connections of every cell, to tell what an edit changed
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [signal_nets $inst]]
    }
    return $cells
}

# Compare the cells with a snapshot and add the differences to the change list
proc eco_record {before} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set nets {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isFiller]} continue
        lassign [$inst getLocation] x y
        set place "[expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
        if {![dict exists $before $name]} {
            dict lappend ::eco_changes inserted "$name $master $place"
            lappend nets {*}[signal_nets $inst]
            continue
        }
        dict set seen $name 1
        lassign [dict get $before $name] old_master old_x old_y
        if {$old_master ne $master} {
            dict lappend ::eco_changes resized "$name $old_master $master"
            lappend nets {*}[signal_nets $inst]
        }
        if {$old_x != $x || $old_y != $y} {
            dict lappend ::eco_changes moved "$name $master\
                [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] $place"
            lappend nets {*}[signal_nets $inst]
        }
    }
    dict for {name cell} $before {
        if {![dict exists $seen $name] && ![string match sg13g2_fill_* [lindex $cell 0]]} {
            dict lappend ::eco_changes removed "$name [lindex $cell 0]"
            lappend nets {*}[lindex $cell 3]
        }
    }
    set nets [lsort -unique $nets]
    dict set ::eco_changes nets [lsort -unique [concat [dict get $::eco_changes nets] $nets]]
    return $nets
}

# Legalize the new and resized cells around the others, and route the nets that changed
# Cells that the edit left alone are locked while the legalizer runs, so that only new, resized and moved
# cells take new places.
proc eco_route {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets [eco_record $before]
    set rerouted 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "flow: eco round $::eco_rounds reroutes $rerouted nets"

    # Route the changed nets alone, and leave their overflow to the detailed router
    # Clearing that overflow in global routing took up untouched nets around it. On the 6.4 ns block the rounds
    # lengthened the filter's bus bits across the SRAM row by up to 125 um more than this does, and took nets
    # just under the slew limit over it, so that each round left as many slew violators as it fixed.
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    detailed_route -output_drc $::build/reports/eco_drc.rpt
}

# Size a tree driver up, or give the far loads of a driver at the largest size a buffer of their own
# A buffer among the far loads takes their pins off the long wire. Where that is not enough, because the
# wire itself loads the driver, the buffer is moved next to the driver and sized up, so that it drives the
# long wire alone. Nets are chosen from the slews before any edit, since an edit leaves stale slews behind.
proc fix_clock_tree_slew {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set limit [expr {$limit - $::eco_clock_slew_margin}]
    set targets [dict create]
    foreach entry [clock_slew_violators $limit] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $entry 1]]]
        if {[llength $net] != 1 || [dict exists $targets [get_full_name $net]]} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set far {}
        foreach load $loads {
            set slew [get_property $load slew_max]
            if {$slew > $limit} {
                lappend far [list $slew $load]
            }
        }
        set far [lmap entry [lsort -real -decreasing -index 0 $far] {lindex $entry 1}]
        dict set targets [get_full_name $net] [list $driver $loads $far]
    }

    set edits 0
    dict for {name target} $targets {
        lassign $target driver loads far
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        set driver_inst [$block findInst [get_full_name $cell]]

        # Size the driver up to the smallest size whose loads read under the limit on the same wires
        if {[regexp {^(sg13g2_(?:buf|inv)_)(\d+)$} $master -> family size] && $size < 16} {
            set pins [lmap pin [concat $driver $loads] {get_full_name $pin}]
            foreach larger {2 4 8 16} {
                if {$larger <= $size} continue
                replace_cell $cell $family$larger
                set worst 0.0
                foreach pin $pins {
                    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
                }
                if {$worst <= $limit} break
            }
            puts "flow: eco sized [get_full_name $cell] from $master to $family$larger, [format %.4f $worst] ns at its loads"
            incr edits
            continue
        }

        # Move a buffer of an earlier round next to its driver, and size it for the worst slew at its input and
        # its loads
        # A driver that cannot be sized up, such as a clock gate, reads its own slew from the buffer's input, so
        # the largest buffer is not always the best.
        set moved 0
        foreach load $far {
            set inst [$block findInst [get_full_name [$load instance]]]
            if {[string match eco_clkbuf* [$inst getName]]} {
                $inst setLocation {*}[$driver_inst getLocation]
                set buffer [$load instance]
                set output [get_pins -of_objects $buffer -filter "direction == output"]
                set buffer_loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
                set pins [lmap pin [concat $load $buffer_loads] {get_full_name $pin}]
                set best {}
                foreach size {16 8 4} {
                    replace_cell $buffer sg13g2_buf_$size
                    set worst 0.0
                    foreach pin $pins {
                        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
                    }
                    if {![llength $best] || $worst < [lindex $best 0]} {
                        set best [list $worst $size]
                    }
                }
                replace_cell $buffer sg13g2_buf_[lindex $best 1]
                puts "flow: eco moved [$inst getName] next to [$driver_inst getName] as sg13g2_buf_[lindex $best 1],\
                    [format %.4f [lindex $best 0]] ns at its input and loads"
                incr moved
            }
        }
        if {$moved || ![llength $far]} {
            incr edits $moved
            continue
        }

        # Buffer the worst load, with the loads within a leaf's reach of it
        # One group a net and round keeps the other loads on the driver, so that a net whose loads all read
        # over the limit gets no repeater in front of its whole subtree.
        set reach [expr {60 * $dbu}]
        lassign [[$block findInst [get_full_name [[lindex $far 0] instance]]] getLocation] far_x far_y
        set group {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [[$block findInst [get_full_name [$load instance]]] getLocation] x y
            if {abs($x - $far_x) + abs($y - $far_y) <= $reach} {
                lappend group $load
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
        set x [expr {$sum_x / [llength $group] / $dbu}]
        set y [expr {$sum_y / [llength $group] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list $x $y] \
            -buffer_name eco_clkbuf -net_name eco_clknet
        puts "flow: eco buffered [llength $group] far loads of $name at ([format %.1f $x], [format %.1f $y]) um"
        incr edits
    }
    return $edits
}

# Drivers of routed nets that run far round a macro and break the data slew limit somewhere, with the routed length
# The design repair places its buffers as if a wire ran straight over a macro. On nets routed round the
# response row it put them at both ends and left the driver on the whole detour, up to 1.5 mm and 370 fF on a
# flop. A net counts as detoured when its route is over 800 um and over twice its pins' half-perimeter plus
# 400 um. Drivers that are buffers of this fix are left out, so that a net gets one.
proc detoured_drivers {limit} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} continue
        set length [expr {double([$wire getLength]) / $dbu}]
        if {$length < 800} continue
        set xs {}
        set ys {}
        set driver ""
        foreach term [$net getITerms] {
            set box [[$term getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq "" || [string match eco_detour* [[$driver getInst] getName]] || [llength [$net getBTerms]]} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$length < 2 * $span + 400} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [sta::db_to_sta_net $net]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            lappend found $driver $length
        }
    }
    return $found
}

# Give each detoured driver a large buffer beside it that takes the whole net
proc fix_detoured_drivers {detours} {
    set dbu [[ord::get_db_block] getDefUnits]
    foreach {driver length} $detours {
        set net [$driver getNet]
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -net [sta::db_to_sta_net $net] -buffer_cell sg13g2_buf_8 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_detour -net_name eco_detour_net
        puts "flow: eco buffered [$net getName] beside its driver, routed [format %.0f $length] um"
    }
}

# Macro data and control pins whose fast-corner slew here is over a limit, as pin names
# At the SRAM pins sign-off's extraction, with the technology LEF's via resistance, read up to 2.1 times the fast
# slew that this extraction reads (0.393 ns against the macros' 0.38 ns at fast, where this read 0.188 ns), on
# nets that reach a pin edge from the far side of the macro. Pins that a buffer of this fix drives are left out,
# so that a pin gets one.
proc far_macro_inputs {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} continue
            set driven_by_fix 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match eco_macro_pin* [[$other getInst] getName]]} {
                    set driven_by_fix 1
                }
            }
            if {$driven_by_fix} continue
            set name "[$inst getName]/[[$term getMTerm] getName]"
            set pin [get_pins $name]
            if {[get_property $pin is_clock]} continue
            sta::redirect_string_begin
            report_slews -corner fast -digits 4 $pin
            set text [sta::redirect_string_end]
            set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
            if {![llength $slews]} {
                error "eco: no fast slew read at $name"
            }
            if {[tcl::mathfunc::max {*}$slews] > $limit} {
                lappend found $name
            }
        }
    }
    return $found
}

# Give each such pin a buffer of its own just outside the macro edge at the pin
proc buffer_macro_inputs {pins master} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach name $pins {
        lassign [split $name /] inst_name term_name
        set inst [$block findInst $inst_name]
        set term [$inst findITerm $term_name]
        lassign [$term getAvgXY] found x y
        if {!$found} {
            error "eco: no shape for $name"
        }
        set box [$inst getBBox]
        set gap [expr {3.0 * $dbu}]
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - 2.0 * $dbu}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - 3.78 * $dbu}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance bx by
        insert_buffer -buffer_cell $master -load_pins [list [get_pins $name]] \
            -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]] \
            -buffer_name eco_macro_pin -net_name eco_macro_pin_net
        puts "flow: eco buffered $name beside its pin"
    }
}

# One round of fixes at sign-off's wire values, routed; returns the number of kinds of fix made
proc eco_round {limit {kinds {design setup hold clock}}} {
    set figures [eco_figures $limit]
    set design_violators [expr {[dict get $figures slew] - [dict get $figures clock_over]
        + [dict get $figures capacitance] + [dict get $figures fanout]}]
    set wanted {}
    if {$design_violators > 0 && ($::eco_design_violators < 0 || $design_violators < $::eco_design_violators)} {
        lappend wanted design
    }
    if {[dict get $figures setup] < $::eco_setup_margin} {
        lappend wanted setup
    }
    if {[dict get $figures hold] < $::eco_hold_margin} {
        lappend wanted hold
    }
    if {[llength [clock_slew_violators [expr {$limit - $::eco_clock_slew_margin}]]]} {
        lappend wanted clock
    }
    set detours [expr {"detour" in $kinds ? [detoured_drivers $::eco_data_slew_limit] : {}}]
    if {[llength $detours]} {
        lappend wanted detour
    }
    set macro_pins [expr {"macro" in $kinds ? [far_macro_inputs $::eco_macro_pin_slew] : {}}]
    if {[llength $macro_pins]} {
        lappend wanted macro
    }
    set chosen {}
    foreach kind $wanted {
        if {$kind in $kinds} {
            lappend chosen $kind
        }
    }
    set wanted $chosen
    if {![llength $wanted]} {
        return 0
    }
    if {"design" in $wanted} {
        set ::eco_design_violators $design_violators
    }
    incr ::eco_rounds
    puts "flow: eco round $::eco_rounds repairs [join $wanted {, }]"

    # Edit with the routes open
    remove_fillers
    set before [eco_snapshot]
    global_route -start_incremental
    if {"detour" in $wanted} {
        fix_detoured_drivers $detours
    }
    if {"macro" in $wanted} {
        buffer_macro_inputs $macro_pins sg13g2_buf_4
    }
    if {"design" in $wanted} {
        repair_design
    }
    if {"setup" in $wanted} {
        repair_failing_setup $::eco_setup_margin
    }
    if {"hold" in $wanted} {
        if {$::eco_hold_missed_only} {
            repair_missed_hold $::eco_hold_margin
        } else {
            repair_timing -hold -hold_margin $::eco_hold_margin
        }
    }
    if {"clock" in $wanted} {
        fix_clock_tree_slew $limit
    }
    eco_route $before
    fill_rows
    eco_extract
    puts "flow: eco round $::eco_rounds reads [figure_text [eco_figures $limit]]"
    return [llength $wanted]
}

# Fill the rows without decap, whose Metal1 breaks a spacing rule next to wires
proc fill_rows {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# Check rules and antennas of the routed result
proc eco_checks {} {
    check_placement
    set markers [count_rule_markers $::build/reports/eco_check.rpt]
    set antennas [check_antennas -report_file $::build/reports/eco_antenna.rpt]
    return [list $markers $antennas]
}

# Write the change list with the figures before and after
proc write_eco_changes {before after markers antennas} {
    set out [open $::build/reports/eco_changes.txt w]
    puts $out "design $::design"
    puts $out "rounds $::eco_rounds"
    puts $out "router_markers $markers"
    puts $out "antenna_violations $antennas"
    puts $out ""
    puts $out [format "%-22s %14s %14s" figure before after]
    foreach {key label} {setup setup_wns_ns setup_endpoints setup_failing hold hold_wns_ns hold_endpoints hold_failing
                         slew slew_violators capacitance capacitance_violators fanout fanout_violators
                         clock_slew clock_tree_slew_ns clock_over clock_tree_pins_over} {
        set old [dict get $before $key]
        set new [dict get $after $key]
        if {$key in {setup hold}} {
            set old [format %+.4f $old]
            set new [format %+.4f $new]
        } elseif {$key eq "clock_slew"} {
            set old [format %.4f $old]
            set new [format %.4f $new]
        }
        puts $out [format "%-22s %14s %14s" $label $old $new]
    }
    puts $out "worst_clock_tree_pin   [dict get $before clock_slew_pin] [dict get $after clock_slew_pin]"
    puts $out ""
    foreach kind {inserted resized moved removed} {
        foreach line [dict get $::eco_changes $kind] {
            puts $out "$kind $line"
        }
    }
    foreach net [dict get $::eco_changes nets] {
        puts $out "rerouted $net"
    }
    close $out
}

proc eco_summary {before after markers antennas} {
    set counts {}
    foreach kind {inserted resized moved removed} {
        lappend counts "[llength [dict get $::eco_changes $kind]] $kind"
    }
    set checks "$markers router markers, $antennas antenna violations"
    if {$::eco_rounds == 0 && ![llength [dict get $::eco_changes nets]]} {
        puts "eco: $::design needs no fix, [figure_text $before], $checks"
        return
    }
    set figures {}
    foreach {key label} {setup setup hold hold} {
        lappend figures "$label [format %+.3f [dict get $before $key]] to [format %+.3f [dict get $after $key]] ns"
    }
    foreach {key label} {slew slew capacitance capacitance fanout fanout} {
        lappend figures "$label violators [dict get $before $key] to [dict get $after $key]"
    }
    lappend figures "clock tree slew [format %.4f [dict get $before clock_slew]] to\
        [format %.4f [dict get $after clock_slew]] ns ([dict get $before clock_over] to [dict get $after clock_over] over)"
    puts "eco: $::design [join $figures {, }], [join $counts {, }] cells, [llength [dict get $::eco_changes nets]]\
        nets rerouted, $checks"
}
