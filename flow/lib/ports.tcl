# Port registers

# Register that a port reaches through buffers, inverters and delay cells alone: the one D pin behind an
# input, the Q pin that drives an output. Nothing where logic or a fan-out lies between. Hold repair on the
# routed block turns some input buffers into delay cells.
proc port_register {port} {
    set net [$port getNet]
    set input [expr {[$port getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {$input} {
            set pins [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        } else {
            set pins [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
        }
        if {[llength $pins] != 1} {
            return ""
        }
        set pin [lindex $pins 0]
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
            return [expr {($input && $name eq "D") || (!$input && $name eq "Q") ? $inst : ""}]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
            return ""
        }
        set next NULL
        foreach other [$inst getITerms] {
            if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                set next [$other getNet]
            }
        }
        set net $next
    }
    return ""
}

# Cell on a port's net next to the port, the port buffer once buffer_ports has run
proc port_buffer {port} {
    set net [$port getNet]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc pin_center {port} {
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc pin_edge {port} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$port getBPins] {
        set box [$pin getBBox]
        if {[$box yMin] == [$die yMin]} {
            return south
        } elseif {[$box xMin] == [$die xMin]} {
            return west
        } elseif {[$box xMax] == [$die xMax]} {
            return east
        }
        return north
    }
    return none
}

# Port registers of the block, as pairs of port and register
# Scan outputs are left out: each leaves from whichever flop ends its chain after stitching by location.
proc port_registers {} {
    set pairs {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [string match scan_* [$port getName]]} {
            continue
        }
        set register [port_register $port]
        if {$register ne ""} {
            lappend pairs $port $register
        }
    }
    return $pairs
}

# Reset synchronizers of the block, as pairs of port and flops
# A reset input is found by the flops whose reset pins it reaches through buffers alone. The bypass
# multiplexer ends the walk, so the reset tree behind the synchronizer is not followed.
proc reset_synchronizers {} {
    set pairs {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        set flops {}
        set nets [list [$port getNet]]
        for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach pin [$net getITerms] {
                    set inst [$pin getInst]
                    if {[[$pin getMTerm] getName] eq "RESET_B" && [$inst findITerm CLK] ne "NULL"} {
                        lappend flops $inst
                    } elseif {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        if {[llength $flops]} {
            lappend pairs $port [lsort -unique $flops]
        }
    }
    return $pairs
}

# Test-mode bypass multiplexers of a reset synchronizer: cells that take both the last stage's output and the
# reset input, the latter through buffers alone
proc reset_bypass_muxes {port flops} {
    set reached [list [$port getNet]]
    set nets $reached
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                if {[$pin isInputSignal] && [regexp {^sg13g2_(buf|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        lappend reached {*}$next
        set nets $next
    }
    set muxes {}
    foreach flop $flops {
        set q [$flop findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        foreach pin [[$q getNet] getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                if {$other ne $pin && [$other isInputSignal] && [$other getNet] in $reached} {
                    lappend muxes $inst
                    break
                }
            }
        }
    }
    return [lsort -unique $muxes]
}

# Orientation of the row at a height
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    error "ports: no row at y $y"
}

# Place each port register, reset synchronizer flop and bypass multiplexer on a row next to its pin, with room for the port
# buffer on the pin side of the port's first
# Side pins take the rows within one of their own height, filled from the core edge inwards. South
# pins take the four lowest rows, filled from the west, each register as near its pin as the row allows.
# Returns the registers' slots: register, port, edge and the buffer's place.
proc place_port_registers {buffer_room} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set site [expr {round(0.48 * $dbu)}]
    set row_height [expr {round(3.78 * $dbu)}]
    set full_room [expr {int(round($buffer_room / 0.48)) * $site}]
    set roomed {}
    set slots {}

    # Sort the ports by edge and along it
    set ports {west {} east {} south {}}
    foreach {port register} [port_registers] {
        set edge [pin_edge $port]
        if {$edge ni {west east south}} {
            error "ports: [$port getName] on the $edge edge"
        }
        lassign [pin_center $port] x y
        dict lappend ports $edge [list [expr {$edge eq "south" ? $x : $y}] $port $register]
    }
    foreach {port flops} [reset_synchronizers] {
        set edge [pin_edge $port]
        if {$edge ni {west east south}} {
            error "ports: [$port getName] on the $edge edge"
        }
        lassign [pin_center $port] x y
        foreach flop [concat $flops [reset_bypass_muxes $port $flops]] {
            dict lappend ports $edge [list [expr {$edge eq "south" ? $x : $y}] $port $flop]
        }
    }

    # West and east edges
    foreach edge {west east} {
        set fill [dict create]
        foreach entry [lsort -integer -index 0 [dict get $ports $edge]] {
            lassign $entry pin_y port register
            set width [[$register getMaster] getWidth]
            set room [expr {$port in $roomed ? 0 : $full_room}]
            lappend roomed $port
            set row [expr {int(floor(double($pin_y - [$core yMin]) / $row_height))}]
            set best {}
            foreach candidate [list $row [expr {$row - 1}] [expr {$row + 1}]] {
                if {$candidate < 0} continue
                set used [expr {[dict exists $fill $candidate] ? [dict get $fill $candidate] : 0}]
                set center [expr {[$core yMin] + $candidate * $row_height + $row_height / 2}]
                set cost [expr {$used + abs($center - $pin_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate $used]
                }
            }
            lassign $best cost row used
            dict set fill $row [expr {$used + $room + $width}]
            set y [expr {[$core yMin] + $row * $row_height}]
            if {$edge eq "west"} {
                set buffer_x [expr {[$core xMin] + $used}]
                set x [expr {$buffer_x + $room}]
            } else {
                set buffer_x [expr {[$core xMax] - $used - $room}]
                set x [expr {$buffer_x - $width}]
            }
            $register setOrient [row_orient $y]
            $register setLocation $x $y
            $register setPlacementStatus FIRM
            lappend slots [list $register $port $edge [expr {$room ? $buffer_x : ""}] $y]
        }
    }

    # South edge
    set free [dict create 0 [$core xMin] 1 [$core xMin] 2 [$core xMin] 3 [$core xMin]]
    foreach entry [lsort -integer -index 0 [dict get $ports south]] {
        lassign $entry pin_x port register
        set width [[$register getMaster] getWidth]
        set room [expr {$port in $roomed ? 0 : $full_room}]
        lappend roomed $port
        set best {}
        foreach row {0 1 2 3} {
            set left [expr {max($pin_x - ($room + $width) / 2, [dict get $free $row])}]
            set left [expr {[$core xMin] + (($left - [$core xMin] + $site - 1) / $site) * $site}]
            set cost [expr {abs($left + ($room + $width) / 2 - $pin_x) + $row * $row_height}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row $left]
            }
        }
        lassign $best cost row left
        dict set free $row [expr {$left + $room + $width}]
        set y [expr {[$core yMin] + $row * $row_height}]
        $register setOrient [row_orient $y]
        $register setLocation [expr {$left + $room}] $y
        $register setPlacementStatus FIRM
        lappend slots [list $register $port south [expr {$room ? $left : ""}] $y]
    }
    return $slots
}

# Place each port buffer in the room left beside its register
proc place_port_buffers {slots} {
    set placed 0
    foreach slot $slots {
        lassign $slot register port edge x y
        set buffer [port_buffer $port]
        if {$buffer eq "" || $x eq ""} {
            continue
        }
        $buffer setOrient [row_orient $y]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        incr placed
    }
    return $placed
}

# Farthest register from its pin, centre to centre along x and y, in microns
proc port_register_reach {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set worst 0.0
    set worst_port ""
    foreach {port register} [port_registers] {
        lassign [pin_center $port] px py
        set box [$register getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)) / double($dbu)}]
        if {$distance > $worst} {
            set worst $distance
            set worst_port [$port getName]
        }
    }
    return [list $worst $worst_port]
}
