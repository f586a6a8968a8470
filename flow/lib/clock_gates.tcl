# Clock trees split at an SRAM row

# Widest row of macros: lower and upper edge, and the centre of its widest gap, in microns
proc widest_macro_row {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
    set best {}
    set best_width 0
    dict for {key spans} $rows {
        set width 0
        foreach span $spans {
            incr width [expr {[lindex $span 1] - [lindex $span 0]}]
        }
        if {$width > $best_width} {
            set best $key
            set best_width $width
        }
    }
    set spans [lsort -integer -index 0 [dict get $rows $best]]
    set gap 0
    set gap_x 0
    foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        set width [expr {[lindex $right 0] - [lindex $left 1]}]
        if {$width > $gap} {
            set gap $width
            set gap_x [expr {([lindex $right 0] + [lindex $left 1]) / 2.0}]
        }
    }
    lassign $best bottom top
    return [list [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}] [expr {$gap_x / $dbu}]]
}

# Side of the row that an instance's centre lies on: 0 below, 1 above
proc row_side {inst row} {
    lassign $row bottom top
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [expr {$y > ($bottom + $top) / 2.0}]
}

# Move loads to a new net driven by a new instance of master, placed at x y (microns)
proc move_loads {loads master name net_name input output x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm $output] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Loads of a net on the side of the row away from side
proc far_loads {net row side} {
    set far {}
    foreach load [$net getITerms] {
        if {![$load isOutputSignal] && [row_side [$load getInst] $row] != $side} {
            lappend far $load
        }
    }
    return $far
}

# Location of the load nearest the centre of a group of loads, in microns
proc central_location {loads} {
    set dbu [[ord::get_db_block] getDefUnits]
    set points {}
    foreach load $loads {
        set box [[$load getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    set best {}
    set best_distance inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return [lmap value $best { expr {$value / $dbu} }]
}

# Give each clock gate whose loads lie on both sides of the row a copy among its far loads
# The copy shares the gate's inputs, so each gated tree is built on one side of the row.
proc split_clock_gates {masters row min_loads} {
    set split 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $masters [$master getName]] < 0} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set side [row_side $inst $row]
        set far [far_loads $net $row $side]
        set near [expr {[$net getITermCount] - 1 - [llength $far]}]
        if {[llength $far] < $min_loads || $near < $min_loads} continue

        set suffix [expr {$side ? {below} : {above}}]
        set copy [move_loads $far [$master getName] "[$inst getName]_$suffix" "[$net getName]_$suffix" \
            CLK GCLK {*}[central_location $far]]
        foreach term [$inst getITerms] {
            set input_net [$term getNet]
            set pin [$term getMTerm]
            if {$input_net eq "NULL" || [$term isOutputSignal] || [$pin getSigType] in {POWER GROUND}} continue
            [$copy findITerm [$pin getName]] connect $input_net
        }
        puts "flow: clock gate [$inst getName] keeps $near loads, [$copy getName] takes [llength $far]"
        incr split
    }
    return $split
}

# Feed each clock's loads above the row from one buffer in the row's gap, driven from the row's foot
# Once the tree is built, the foot buffer's input is the only load of the clock above the row, so the tree
# ends below the row and one net runs straight up the gap. The tree builder drew its last net to a buffer
# inside the gap up to 211 um long, whose routed slew the change stage mended with one more buffer, which
# made every register above the row 0.13 ns late.
proc cross_clock_at_gap {port_name row master} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    lassign $row bottom top gap_x
    set far [far_loads $net $row 0]
    if {![llength $far]} {
        return 0
    }
    set buffer [move_loads $far $master "clkcross_$port_name" "${port_name}_above" A X $gap_x \
        [expr {($bottom + $top) / 2.0}]]
    set foot [move_loads [list [$buffer findITerm A]] $master "clkcross_foot_$port_name" "${port_name}_crossing" A X \
        $gap_x [expr {$bottom - 8.0}]]
    [$foot findITerm A] connect $net
    puts "flow: clock $port_name reaches [llength $far] loads above the row through [$foot getName] and [$buffer getName]"
    return [llength $far]
}
