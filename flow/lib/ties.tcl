# Local tie cells for constant nets

# Constant value of each buffer and inverter behind tie cells, found forward from the ties
# The spare groups and the revision field keep their own ties, so that metal alone can rewire them.
proc constant_drivers {} {
    set values {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[kept_constant_cell [$inst getName]]} continue
        switch -glob [[$inst getMaster] getName] {
            sg13g2_tiehi { lappend queue $inst 1 }
            sg13g2_tielo { lappend queue $inst 0 }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst value]
        dict set values $inst $value
        foreach load [constant_loads $inst] {
            set cell [$load getInst]
            switch -glob [[$cell getMaster] getName] {
                sg13g2_buf_* { lappend queue $cell $value }
                sg13g2_inv_* { lappend queue $cell [expr {1 - $value}] }
            }
        }
    }
    return $values
}

proc constant_loads {inst} {
    set loads {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
    }
    return $loads
}

# Split sinks into groups of up to eight, along the longer side of their box, until each spans at most the limit
# A split keeps whole eights on one side, so that a dense area fills its tie cells.
proc tie_groups {sinks span} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 8 && $width + $height <= $span} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    if {$count > 8} {
        set half [expr {8 * ((($count + 7) / 8 + 1) / 2)}]
    } else {
        set half [expr {$count / 2}]
    }
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [tie_groups [lrange $sorted $half end] $span]]
}

# Tie every pin behind a constant network to a tie cell beside it, and remove the network
# Cell inputs of one value share tie cells in groups of up to eight, as the fanout limit allows, each group
# spanning at most span_um in x plus y. Each SRAM pin gets a tie cell of its own, because the router's repair
# splits a shared one anyway.
proc retie_constants {span_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set drivers [constant_drivers]
    set sinks_by_value {0 {} 1 {}}
    set macro_sinks {}
    dict for {inst value} $drivers {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
                error "ties: the constant net [[$term getNet] getName] reaches a port"
            }
        }
        foreach load [constant_loads $inst] {
            if {[dict exists $drivers [$load getInst]]} continue
            lassign [$load getAvgXY] found x y
            if {!$found} {
                lassign [[$load getInst] getLocation] x y
            }
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend macro_sinks [list $value [list [list $load $x $y]]]
            } else {
                dict lappend sinks_by_value $value [list $load $x $y]
            }
        }
    }
    set groups $macro_sinks
    dict for {value sinks} $sinks_by_value {
        if {![llength $sinks]} continue
        foreach group [tie_groups $sinks [expr {$span_um * $dbu}]] {
            lappend groups [list $value $group]
        }
    }

    set ties 0
    foreach entry $groups {
        lassign $entry value chunk
        set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        set sum_x 0
        set sum_y 0
        foreach sink $chunk {
            lassign $sink load x y
            incr sum_x $x
            incr sum_y $y
        }
        set tie [odb::dbInst_create $block $master "tie_local_$ties"]
        set net [odb::dbNet_create $block "tie_local_net_$ties"]
        $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $tie setPlacementStatus PLACED
        [$tie findITerm $pin] connect $net
        foreach sink $chunk {
            set load [lindex $sink 0]
            $load disconnect
            $load connect $net
        }
        incr ties
    }

    # Remove the emptied network, ties included
    set removed 0
    set nets {}
    dict for {inst value} $drivers {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets $net 1
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach net [dict keys $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    puts "ties: $ties tie cells in, [llength $macro_sinks] of them at SRAM pins, $removed buffers, inverters and ties out"
}
