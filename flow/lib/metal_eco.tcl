# Metal-only changes on a routed block: nets found by query, spare cells taken and rewired

# Name of the change, which prefixes its new nets and reports, set by the change's script
set metal_eco_name eco
set metal_eco_nets {}
set metal_eco_taken {}
set metal_eco_records {}

# Instance by name, with its brackets escaped or not
proc eco_inst {name} {
    set block [ord::get_db_block]
    foreach form [list $name [string map {\\\[ \[ \\\] \]} $name] [string map {\[ \\\[ \] \\\]} $name]] {
        set inst [$block findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal eco: no instance $name"
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "metal eco: [$inst getName]/$pin has no net"
    }
    return [$term getNet]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "metal eco: net [$net getName] has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    return $nets
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

# Registers that a net's cone reaches, through at most depth cells, by name with bit indexes as [*]
proc cone_registers {net depth} {
    set found {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {[is_register $driver]} {
            dict set found [$driver getName] 1
            continue
        }
        if {$level >= $depth} {
            return ""
        }
        foreach {pin input} [input_nets $driver] {
            lappend queue $input [expr {$level + 1}]
        }
    }
    return [dict keys $found]
}

# Registers of a cone by array: the name up to its first index, with the count of each
proc cone_arrays {registers} {
    set arrays {}
    foreach name $registers {
        regsub {\\?\[.*$} $name {} base
        regsub {\$_.*$} $base {} base
        dict incr arrays $base
    }
    return $arrays
}

# Output net of the read multiplexer of a register array: the net whose cone holds the array's count of
# registers and the read pointer's alone, searched forward from the array's first register
proc array_read_net {array count pointer} {
    set block [ord::get_db_block]
    set first ""
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \\.} $array]\\\\?\\\[0\\\\?\\\]" [$inst getName]]} {
            set first $inst
            break
        }
    }
    if {$first eq ""} {
        error "metal eco: no register ${array}\[0\]"
    }
    set front [list [pin_net $first Q]]
    set seen {}
    for {set level 0} {$level < 5} {incr level} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set cell [$term getInst]
                if {[is_register $cell] || [dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] 1
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set candidate [$out getNet]
                    set arrays [cone_arrays [cone_registers $candidate 8]]
                    if {[dict size $arrays] == 2 && [dict exists $arrays $array] && [dict get $arrays $array] == $count
                        && [dict exists $arrays $pointer]} {
                        return $candidate
                    }
                    lappend next $candidate
                }
            }
        }
        set front $next
    }
    error "metal eco: no read net of $array found"
}

# Enable of a toggling register: its D is an XNOR of its Q and the inverted enable
proc toggle_enable_net {register} {
    set gate [net_driver [pin_net $register D]]
    if {![string match sg13g2_xnor2_* [master_of $gate]]} {
        error "metal eco: [$register getName] is not toggled through an XNOR, but [master_of $gate]"
    }
    set own [pin_net $register Q]
    foreach {pin net} [input_nets $gate] {
        if {$net eq $own} continue
        set inverter [net_driver $net]
        if {![string match sg13g2_inv_* [master_of $inverter]]} {
            error "metal eco: the enable of [$register getName] is not inverted, but [master_of $inverter]"
        }
        return [pin_net $inverter A]
    }
    error "metal eco: [$register getName] has no enable"
}

# Centre of an instance in um
proc inst_center {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [inst_center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A spare is free while every data input is on a tie net of the spare set, as the floorplan left it
proc spare_free {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK RESET_B SCD SCE}} continue
        if {[$term getNet] eq "NULL" || ![string match spare_*_tie*_net [[$term getNet] getName]]} {
            return 0
        }
    }
    return 1
}

# Nearest spare of a role that no change has taken, in x plus y from a point
proc nearest_spare {role point} {
    lassign $point x y
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\[0-9\]+_${role}\$" [$inst getName]]} continue
        if {[lsearch -exact $::metal_eco_taken [$inst getName]] >= 0 || ![spare_free $inst]} continue
        lassign [inst_center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal eco: no free spare $role"
    }
    return [list $best $best_distance]
}

proc note_net {net} {
    if {[lsearch -exact $::metal_eco_nets [$net getName]] < 0} {
        lappend ::metal_eco_nets [$net getName]
    }
}

# Move an input pin to another net, noting both nets for routing
proc rewire {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "metal eco: [$inst getName] has no pin $pin"
    }
    set old [$term getNet]
    if {$old ne "NULL"} {
        note_net $old
        $old setDoNotTouch 0
        $term disconnect
    }
    $term connect $net
    note_net $net
}

# Take the nearest free spare of a role for a new gate, with its inputs and a new output net
# The gate stands nearest to the cells that it connects: the drivers of its inputs and the loads given.
proc take_spare {role function inputs loads} {
    set block [ord::get_db_block]
    set near {}
    foreach {pin net} $inputs {
        lappend near [net_driver $net]
    }
    lappend near {*}$loads
    lassign [nearest_spare $role [centroid $near]] spare distance
    $spare setDoNotTouch 0
    lappend ::metal_eco_taken [$spare getName]
    foreach {pin net} $inputs {
        rewire $spare $pin $net
    }
    set output ""
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            set output [$term getNet]
            if {$output eq "NULL"} {
                set output [odb::dbNet_create $block "${::metal_eco_name}_[$spare getName]"]
                $term connect $output
            }
        }
    }
    note_net $output
    lappend ::metal_eco_records [list [$spare getName] [master_of $spare] $function [format %.1f $distance]]
    puts "metal eco: $function on [$spare getName] ([master_of $spare]), [format %.1f $distance] um from the cells it connects"
    return [list $spare $output]
}

# Move every load of a revision bit to the tie of the other value
proc flip_revision_bit {bit} {
    set block [ord::get_db_block]
    set high [eco_inst "u_ring_node.u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [eco_inst "u_ring_node.u_revision.g_bit\\\[$bit\\\].u_low"]
    set high_net [[$high findITerm L_HI] getNet]
    set low_net [[$low findITerm L_LO] getNet]
    set high_used [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
    set low_used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1}]
    if {$high_used == $low_used} {
        error "metal eco: revision bit $bit does not have exactly one tie in use"
    }
    if {$high_used} {
        lassign [list $high_net $low L_LO 0 $low_net] from to pin value net
    } else {
        lassign [list $low_net $high L_HI 1 $high_net] from to pin value net
    }
    $to setDoNotTouch 0
    $from setDoNotTouch 0
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${::metal_eco_name}_revision_$bit"]
        [$to findITerm $pin] connect $net
    }
    $net setDoNotTouch 0
    foreach term [$from getITerms] {
        if {[$term isInputSignal]} {
            set reader [$term getInst]
            $term disconnect
            $term connect $net
        }
    }
    note_net $from
    note_net $net
    $to setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ::metal_eco_records [list [$to getName] [master_of $to] "revision bit $bit to $value" 0.0]
    puts "metal eco: revision bit $bit now $value from [$to getName]"
}

# Route the changed nets alone, leaving every other wire as it stands
proc route_changed_nets {} {
    set block [ord::get_db_block]
    foreach name $::metal_eco_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "metal eco: [llength $::metal_eco_nets] nets to route"
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    detailed_route -output_drc $::build/reports/${::metal_eco_name}_drc.rpt
}
