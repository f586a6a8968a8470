# SRAM read registers at the macro pins

# Register whose D pin is the only load of a net, or nothing
proc read_register_of {net} {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] != 1} {
        return ""
    }
    set term [lindex $loads 0]
    set inst [$term getInst]
    if {[[$term getMTerm] getName] ne "D" || [$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return $inst
}

# Rows beside a macro's pin edge that span x, nearest the edge first: {y orientation x_min x_max}
proc rows_beside {edge_y facing x_min x_max} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMax] < $x_min || [$box xMin] > $x_max} continue
        if {$facing eq "south" && [$box yMax] <= $edge_y} {
            lappend rows [list [expr {$edge_y - [$box yMax]}] [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
        } elseif {$facing eq "north" && [$box yMin] >= $edge_y} {
            lappend rows [list [expr {[$box yMin] - $edge_y}] [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
        }
    }
    return [lmap row [lsort -integer -index 0 $rows] { lrange $row 1 end }]
}

# Place the register behind each data output of every macro on the rows next to its pin edge
# The rows nearest the edge are filled first, each register as near its pin's x as the row allows, so that
# the read path, which takes most of the period inside the macro, ends a few microns from the pin.
# Returns the placed registers.
proc place_read_registers {depth} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set site [expr {round(0.48 * $dbu)}]
    set placed {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set pins {}
        foreach term [$macro getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set register [read_register_of [$term getNet]]
            if {$register eq ""} continue
            set pin_box [$term getBBox]
            lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $register]
        }
        if {![llength $pins]} continue

        # Pins on the lower half face south, on the upper half north
        set pin_y [lindex $pins 0 1]
        if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
            set facing south
            set edge_y [$box yMin]
        } else {
            set facing north
            set edge_y [$box yMax]
        }
        set rows [lrange [rows_beside $edge_y $facing [$box xMin] [$box xMax]] 0 [expr {$depth - 1}]]
        set free [lmap row $rows { lindex $row 2 }]
        foreach entry [lsort -integer -index 0 $pins] {
            lassign $entry pin_x pin_y register
            set width [[$register getMaster] getWidth]
            set best {}
            foreach row $rows start $free index [lsearch -all $rows *] {
                lassign $row y orient row_min row_max
                set left [expr {max($pin_x - $width / 2, $start)}]
                set left [expr {$row_min + (($left - $row_min + $site - 1) / $site) * $site}]
                if {$left + $width > $row_max} continue
                set cost [expr {abs($left + $width / 2 - $pin_x) + abs($y - $edge_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $index $left $y $orient]
                }
            }
            if {![llength $best]} {
                error "read registers: no room for [$register getName] beside [$macro getName]"
            }
            lassign $best cost index left y orient
            lset free $index [expr {$left + $width}]
            $register setOrient $orient
            $register setLocation $left $y
            $register setPlacementStatus FIRM
            lappend placed $register
        }
        puts "read registers: [llength $pins] beside [$macro getName], facing $facing"
    }
    return $placed
}
