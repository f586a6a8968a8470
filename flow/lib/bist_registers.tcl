# BIST registers at the macro pins

# Register whose Q reaches a net through buffers and inverters alone, or nothing
proc bist_source_register {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength $drivers] != 1} {
            return ""
        }
        set term [lindex $drivers 0]
        set inst [$term getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [expr {[string match Q* [[$term getMTerm] getName]] ? $inst : ""}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# BIST input pins of a macro that a register drives, the clock pins aside, as pairs of pin and register
proc bist_pins {macro} {
    set pairs {}
    foreach term [$macro getITerms] {
        set name [[$term getMTerm] getName]
        if {![regexp {^[AB]_BIST_} $name] || [regexp {_CLK$} $name] || [$term getNet] eq "NULL"} continue
        if {[$term isOutputSignal]} continue
        set register [bist_source_register [$term getNet]]
        if {$register ne ""} {
            lappend pairs $term $register
        }
    }
    return $pairs
}

# Registers of the macro's wrapper whose names start with bist_
proc wrapper_bist_registers {macro} {
    set path [join [lrange [split [$macro getName] .] 0 end-1] .]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$path.bist_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Registers behind each data output of a macro
proc macro_read_registers {macro} {
    set found {}
    foreach term [$macro getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set register [read_register_of [$term getNet]]
        if {$register ne ""} {
            lappend found $register
        }
    }
    return $found
}

# Registers and macros that reach a register's data input through logic alone, up to depth cells deep
# Clock, reset and scan pins are not followed.
proc fanin_registers {register depth} {
    set found {}
    set seen [dict create [$register getName] 1]
    set front [list $register]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach term [$cell getITerms] {
                if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                if {[[$term getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} continue
                foreach source [[$term getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[dict exists $seen [$driver getName]]} continue
                    dict set seen [$driver getName] 1
                    if {[$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
                        lappend found $driver
                    } else {
                        lappend next $driver
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Register inputs and macro pins that a register's outputs reach through logic alone, up to depth cells deep
proc fanout_pins {register depth} {
    set found {}
    set seen [dict create [$register getName] 1]
    set front [list $register]
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach term [$cell getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                foreach load [[$term getNet] getITerms] {
                    if {![$load isInputSignal]} continue
                    set inst [$load getInst]
                    if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                        lappend found $load
                    } elseif {![dict exists $seen [$inst getName]]} {
                        dict set seen [$inst getName] 1
                        lappend next $inst
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Centre along x of the read registers, BIST registers and macro pins around a register that have a place
# The sources count through up to eight cells, since a compare reduces a whole word; the loads through three.
proc bist_anchor {register macro known} {
    set xs {}
    foreach source [fanin_registers $register 8] {
        if {[dict exists $known $source]} {
            lappend xs [dict get $known $source]
        }
    }
    foreach load [fanout_pins $register 3] {
        set inst [$load getInst]
        if {$inst eq $macro} {
            lappend xs [lindex [term_center $load] 0]
        } elseif {[dict exists $known $inst]} {
            lappend xs [dict get $known $inst]
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

proc inst_center_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc term_center {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells already placed on the rows, as intervals along x keyed by the row's lower edge
proc placed_row_cells {} {
    set taken [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $taken
}

# Left edge of the free slot of a width in a row segment nearest to a target centre, or nothing
proc free_slot {intervals row_min row_max width target site} {
    set best {}
    set edge $row_min
    foreach interval [concat [lsort -integer -index 0 $intervals] [list [list $row_max $row_max]]] {
        lassign $interval left right
        set first [expr {$row_min + ((max($edge, $row_min) - $row_min + $site - 1) / $site) * $site}]
        set last [expr {$row_min + ((min($left, $row_max) - $width - $row_min) / $site) * $site}]
        if {$last >= $first} {
            set x [expr {$row_min + round(double($target - $width / 2 - $row_min) / $site) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            if {![llength $best] || abs($x + $width / 2 - $target) < abs($best + $width / 2 - $target)} {
                set best $x
            }
        }
        set edge [expr {max($edge, $right)}]
    }
    return $best
}

# Pin edge of a macro from its pins: facing and the edge's y
proc pin_edge_of {macro terms} {
    set box [$macro getBBox]
    lassign [term_center [lindex $terms 0]] x y
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
        return [list south [$box yMin]]
    }
    return [list north [$box yMax]]
}

# Rows of the levels first to first + count - 1 beside a macro's pin edge, counted from the edge
proc edge_rows {macro facing edge_y first count} {
    set box [$macro getBBox]
    set rows [rows_beside $edge_y $facing [$box xMin] [$box xMax]]
    set levels [lsort -unique -integer [lmap row $rows { expr {abs([lindex $row 0] - $edge_y)} }]]
    set wanted [lrange $levels $first [expr {$first + $count - 1}]]
    return [lmap row $rows { expr {abs([lindex $row 0] - $edge_y) in $wanted ? $row : [continue]} }]
}

# Put a cell on the free slot of the rows nearest to x, fixed, and mark the slot taken
proc fix_on_rows {inst rows edge_y target taken_name} {
    upvar 1 $taken_name taken
    set site [expr {round(0.48 * [[ord::get_db_block] getDefUnits])}]
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row $rows {
        lassign $row y orient row_min row_max
        set intervals [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set left [free_slot $intervals $row_min $row_max $width $target $site]
        if {$left eq ""} continue
        set cost [expr {abs($left + $width / 2 - $target) + abs($y - $edge_y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left $y $orient]
        }
    }
    if {![llength $best]} {
        error "bist registers: no room for [$inst getName] on the rows at y [format %.2f [expr {$edge_y / 1000.0}]]"
    }
    lassign $best cost left y orient
    $inst setOrient $orient
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $left [expr {$left + $width}]]
}

# Place the BIST registers of every macro on the rows next to its pin edge, beyond the read registers' rows
# The pin registers, whose Q reaches a BIST pin through buffers at most, stand as near the centre of their
# pins as the rows allow. The wrapper's other bist_ registers (enables behind the test mode gate, the compare
# stage and the fail flag) stand at the centre of the read registers, BIST registers and pins around them,
# in rounds, each round after the registers that the last one placed. Returns the placed registers.
proc place_bist_registers {skip levels} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set taken [placed_row_cells]
    set placed {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set pins [bist_pins $macro]
        if {![llength $pins]} continue
        lassign [pin_edge_of $macro [dict keys $pins]] facing edge_y
        set rows [edge_rows $macro $facing $edge_y $skip $levels]

        # Centre of the pins of each pin register
        set centre [dict create]
        set anchor [dict create]
        foreach {term register} $pins {
            dict lappend centre $register [lindex [term_center $term] 0]
        }
        dict for {register xs} $centre {
            dict set anchor $register [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        }
        set pin_registers [dict keys $anchor]
        foreach register [lsort -command [list compare_anchor $anchor] $pin_registers] {
            fix_on_rows $register $rows $edge_y [dict get $anchor $register] taken
        }

        # Compare stage and fail flag, after what feeds them
        set known [dict create]
        foreach register [concat [macro_read_registers $macro] $pin_registers] {
            dict set known $register [inst_center_x $register]
        }
        set others [lmap register [wrapper_bist_registers $macro] {
            expr {[dict exists $anchor $register] ? [continue] : $register}
        }]
        while {[llength $others]} {
            set waiting {}
            set ready {}
            foreach register $others {
                set x [bist_anchor $register $macro $known]
                if {$x ne ""} {
                    lappend ready [list $x $register]
                } else {
                    lappend waiting $register
                }
            }
            # Nothing placed is left around the rest: centre them on the pin registers
            if {![llength $ready]} {
                set middle [expr {[tcl::mathop::+ {*}[dict values $anchor]] / [dict size $anchor]}]
                set ready [lmap register $waiting { list $middle $register }]
                set waiting {}
            }
            foreach entry [lsort -integer -index 0 $ready] {
                lassign $entry x register
                dict set anchor $register $x
                fix_on_rows $register $rows $edge_y $x taken
                dict set known $register [inst_center_x $register]
            }
            set others $waiting
        }

        # Farthest register from its pins' or sources' centre on the edge
        set worst 0.0
        set worst_name ""
        dict for {register x} $anchor {
            set box [$register getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $edge_y)) / double($dbu)}]
            if {$distance > $worst} {
                set worst $distance
                set worst_name [$register getName]
            }
        }
        puts [format "bist registers: %d beside %s (%d drive pins through buffers at most, %d others), facing %s, farthest %.1f um from its pins' or sources' centre (%s)" \
            [dict size $anchor] [$macro getName] [llength $pin_registers] [expr {[dict size $anchor] - [llength $pin_registers]}] \
            $facing $worst $worst_name]
        lappend placed {*}[dict keys $anchor]
    }
    return $placed
}

proc compare_anchor {anchor a b} {
    return [expr {[dict get $anchor $a] - [dict get $anchor $b]}]
}

# Buffer every BIST net that reaches more macro pins than a driver may take along the pin edge
# The buffers that the placer left between a pin register and its pins go first. The pins are then split by
# x into the fewest groups of at most fanout, and each group gets one buffer at its centre, on the free slot
# of the rows beside the edge nearest to it, fixed there like the registers. Returns the buffers.
proc buffer_bist_patterns {fanout master levels} {
    set block [ord::get_db_block]
    set taken [placed_row_cells]
    set buffers {}
    set count 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set pins [bist_pins $macro]
        if {![llength $pins]} continue
        lassign [pin_edge_of $macro [dict keys $pins]] facing edge_y
        set rows [edge_rows $macro $facing $edge_y 0 $levels]
        set by_register [dict create]
        foreach {term register} $pins {
            dict lappend by_register $register $term
        }
        dict for {register terms} $by_register {
            if {[llength $terms] <= $fanout} continue

            # Take out the buffers between the register and its pins
            set between {}
            foreach term $terms {
                set net [$term getNet]
                while {1} {
                    set driver [lindex [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
                    if {$driver eq "" || [$driver getInst] eq $register} break
                    lappend between [$driver getInst]
                    set net [[[$driver getInst] findITerm A] getNet]
                }
            }
            set between [lsort -unique $between]
            if {[llength $between]} {
                remove_buffers [lmap inst $between { sta::db_to_sta_inst $inst }]
            }

            # One buffer for each group of pins along x
            set sorted [lsort -integer -index 0 [lmap term $terms { list [lindex [term_center $term] 0] $term }]]
            set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
            set size [expr {([llength $sorted] + $groups - 1) / $groups}]
            for {set first 0} {$first < [llength $sorted]} {incr first $size} {
                set group [lrange $sorted $first [expr {$first + $size - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
                set loads [lmap entry $group { sta::db_to_sta_pin [lindex $entry 1] }]
                set buffer [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name bist_pattern_$count \
                    -net_name bist_pattern_net_$count]
                set inst [sta::sta_to_db_inst $buffer]
                fix_on_rows $inst $rows $edge_y $x taken
                lappend buffers $inst
                incr count
            }
            puts "bist patterns: [$register getName] drives [llength $terms] pins of [$macro getName] through $groups buffers,\
                [llength $between] placer buffers removed"
        }
    }
    return $buffers
}

# Worst BIST paths of a stage by group, into reports/STAGE.bist.txt
# Groups: the controller into the pin registers, the pin registers into the macros (the enables' bound among
# them), the read registers into the compare stage and fail flags, those into the controller, and every
# macro's read into its read registers.
proc report_bist_paths {stage} {
    set block [ord::get_db_block]
    set pin_registers {}
    set others {}
    set read_registers {}
    set macro_pins {}
    set enable_pins {}
    set read_pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach term [$macro getITerms] {
            set name [[$term getMTerm] getName]
            if {[$term getNet] eq "NULL"} continue
            if {[$term isOutputSignal]} {
                lappend read_pins [sta::db_to_sta_pin $term]
            } elseif {[regexp {^[AB]_BIST_} $name] && ![regexp {_CLK$} $name]} {
                lappend macro_pins [sta::db_to_sta_pin $term]
                if {[regexp {_BIST_EN$} $name]} {
                    lappend enable_pins [sta::db_to_sta_pin $term]
                }
            }
        }
        lappend read_registers {*}[macro_read_registers $macro]
        foreach register [wrapper_bist_registers $macro] {
            set drives_pins 0
            foreach load [fanout_pins $register 3] {
                if {[$load getInst] eq $macro} {
                    set drives_pins 1
                    break
                }
            }
            if {$drives_pins} {
                lappend pin_registers $register
            } else {
                lappend others $register
            }
        }
    }
    set wrapper [dict create]
    foreach register [concat $pin_registers $others] {
        dict set wrapper [$register getName] 1
    }
    set to_sta {insts { lmap inst $insts { sta::db_to_sta_inst $inst } }}

    set report $::build/reports/$stage.bist.txt
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "stage $stage: [llength $pin_registers] BIST pin registers, [llength $others] compare and fail registers,\
        [llength $read_registers] read registers, [llength $macro_pins] BIST macro pins"
    close $out
    set groups [list \
        controller_to_pin_registers [list -to [lmap register $pin_registers { sta::db_to_sta_pin [$register findITerm D] }]] \
        pin_registers_to_macros [list -from [apply $to_sta $pin_registers] -to $macro_pins] \
        bist_enables [list -to $enable_pins] \
        read_registers_to_compare [list -from [apply $to_sta $read_registers] -to [apply $to_sta $others]] \
        fail_flags_to_controller [list -from [apply $to_sta $others]] \
        sram_reads [list -through $read_pins]]
    foreach {group arguments} $groups {
        set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1000 -endpoint_path_count 1]
        if {$group eq "fail_flags_to_controller"} {
            set ends [lmap end $ends {
                expr {[dict exists $wrapper [[[sta::sta_to_db_pin [get_property $end endpoint]] getInst] getName]] ? [continue] : $end}
            }]
        }
        if {![llength $ends]} {
            puts "bist: $stage $group no timed path"
            set out [open $report a]
            puts $out "\n$group: no timed path"
            close $out
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        puts [format "bist: %s %s worst setup slack %.3f ns over %d endpoints (%s to %s)" $stage $group \
            [get_property $worst slack] [llength $ends] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
        set out [open $report a]
        puts $out "\n$group: [llength $ends] endpoints, worst [format %.3f [get_property $worst slack]] ns"
        close $out
        set through [expr {[dict exists $arguments -through] ? [list -through [dict get $arguments -through]] : {}}]
        report_checks -from [get_property $worst startpoint] {*}$through -to [get_property $worst endpoint] -path_delay max \
            -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report
    }
}
