# Local tie cells for constant nets

# Constant value of each buffer and inverter behind tie cells, found forward from the ties
proc constant_drivers {} {
    set values {}
    set queue {}
    foreach inst [[ord::get_db_block] getInsts] {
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

# Tie every pin behind a constant network to a tie cell beside it, and remove the network
# Sinks of one value within a bin share a tie cell, at most eight to a cell as the fanout limit allows.
proc retie_constants {bin_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set drivers [constant_drivers]
    set groups {}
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
            set key [list $value [expr {int($x / ($bin_um * $dbu))}] [expr {int($y / ($bin_um * $dbu))}]]
            dict lappend groups $key [list $load $x $y]
        }
    }

    set ties 0
    dict for {key sinks} $groups {
        set value [lindex $key 0]
        set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        for {set first 0} {$first < [llength $sinks]} {incr first 8} {
            set chunk [lrange $sinks $first [expr {$first + 7}]]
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
    puts "ties: [dict size $groups] places, $ties tie cells in, $removed buffers, inverters and ties out"
}
