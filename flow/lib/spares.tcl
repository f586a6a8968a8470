# Spare cell groups

# Gates of every group, in the order they stand in the row, and the flops of some
set spare_gates {
    inv  sg13g2_inv_1
    nand sg13g2_nand2_1
    nor  sg13g2_nor2_1
    aoi  sg13g2_a21oi_1
    xnor sg13g2_xnor2_1
    mux  sg13g2_mux2_1
    buf  sg13g2_buf_4
}
set spare_flops {flop0 flop1}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_tie_master sg13g2_tielo

# Rectangles in um that no group may overlap: every macro with its halo, widened on its pin edge by a
# clearance for the read registers and on the other sides by a site or two, and the port register column at
# every signal pin, as far as the registers may sit from their pins
proc spare_keepouts {clearance port_reach} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set boxes {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            lappend boxes [list [expr {double([$box xMin]) / $dbu - $port_reach}] [expr {double([$box yMin]) / $dbu - $port_reach}] \
                [expr {double([$box xMax]) / $dbu + $port_reach}] [expr {double([$box yMax]) / $dbu + $port_reach}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set pins_y 0.0
        set pins 0
        foreach term [$inst getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found && [$term getSigType] eq "SIGNAL"} {
                set pins_y [expr {$pins_y + $y}]
                incr pins
            }
        }
        set south [expr {$pins && $pins_y / $pins < ([$box yMin] + [$box yMax]) / 2.0}]
        lappend boxes [list [expr {double([$box xMin]) / $dbu - $::halo_x - 1.0}] \
            [expr {double([$box yMin]) / $dbu - $::halo_y - ($south ? $clearance : 1.0)}] \
            [expr {double([$box xMax]) / $dbu + $::halo_x + 1.0}] \
            [expr {double([$box yMax]) / $dbu + $::halo_y + ($south ? 1.0 : $clearance)}]]
    }
    return $boxes
}

proc spare_box_clear {box keepouts} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 0
        }
    }
    return 1
}

# Rows as {x0 x1 y orientation} in um, from south to north
proc spare_rows {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [$row getOrient]]
    }
    return [lsort -real -index 2 $rows]
}

proc spare_row_orient {rows y} {
    foreach row $rows {
        if {abs([lindex $row 2] - $y) < 0.01} {
            return [lindex $row 3]
        }
    }
    error "spares: no row at $y um"
}

proc spare_row_span {rows x0 x1 y} {
    foreach row $rows {
        lassign $row row_x0 row_x1 row_y
        if {abs($row_y - $y) < 0.01 && $x0 >= $row_x0 && $x1 <= $row_x1} {
            return 1
        }
    }
    return 0
}

# Width in um of the gate row and of the flop row of a group, tie cells included
proc spare_widths {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDefUnits]
    set gates [expr {2 * [[$db findMaster $::spare_tie_master] getWidth]}]
    foreach {role master} $::spare_gates {
        incr gates [[$db findMaster $master] getWidth]
    }
    set flops 0
    foreach role $::spare_flops {
        incr flops [[$db findMaster $::spare_flop_master] getWidth]
    }
    return [list [expr {double($gates) / $dbu}] [expr {double($flops) / $dbu}]]
}

# Anchors where a group of two rows fits: every 10 um or so, in whole sites, on every row that has a row above it, and at the east
# end of each, inside the edge margin and clear of the keep-outs
proc spare_anchors {rows margin keepouts width} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set left [expr {double([$core xMin]) / $dbu + $margin}]
    set right [expr {double([$core xMax]) / $dbu - $margin}]
    set bottom [expr {double([$core yMin]) / $dbu + $margin}]
    set top [expr {double([$core yMax]) / $dbu - $margin}]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set site [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
    set step [expr {ceil(10.0 / $site) * $site}]
    set anchors {}
    foreach row $rows {
        lassign $row row_x0 row_x1 y
        if {$y < $bottom || $y + 2 * $row_height > $top} continue
        set start [expr {max($row_x0, $left) + 1.0}]
        set start [expr {$row_x0 + ceil(($start - $row_x0) / $site) * $site}]
        set end [expr {min($row_x1, $right) - 1.0 - $width}]
        set end [expr {$row_x0 + floor(($end - $row_x0) / $site) * $site}]
        set xs {}
        for {set x $start} {$x < $end} {set x [expr {$x + $step}]} {
            lappend xs $x
        }
        lappend xs $end
        foreach x $xs {
            if {![spare_row_span $rows $x [expr {$x + $width}] [expr {$y + $row_height}]]} continue
            if {![spare_box_clear [list $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]] $keepouts]} continue
            lappend anchors [list $x $y]
        }
    }
    return $anchors
}

# Points that a group must reach: every 10 um along every row
proc spare_samples {rows} {
    set samples {}
    foreach row $rows {
        lassign $row x0 x1 y
        for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
            lappend samples [list $x $y]
        }
    }
    return $samples
}

proc spare_nearest {point candidates} {
    lassign $point px py
    set best ""
    set best_distance 1e30
    foreach candidate $candidates {
        set distance [expr {abs([lindex $candidate 0] - $px) + abs([lindex $candidate 1] - $py)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Indexes of the samples within the reach of a centre
proc spare_reached {center samples reach} {
    lassign $center x y
    set reached {}
    set index 0
    foreach sample $samples {
        if {abs($x - [lindex $sample 0]) + abs($y - [lindex $sample 1]) <= $reach} {
            lappend reached $index
        }
        incr index
    }
    return $reached
}

# Samples farther than the reach from every centre
proc spare_uncovered {samples centers reach} {
    set uncovered {}
    foreach sample $samples {
        if {[lindex [spare_nearest $sample $centers] 1] > $reach} {
            lappend uncovered $sample
        }
    }
    return $uncovered
}

# Gate groups from a diamond lattice at an offset
# The squares turned by 45 degrees round the lattice points are the areas within the reach in x plus y, so
# that the lattice covers open rows with the fewest points. A lattice point on a macro or in a keep-out moves
# to the nearest free anchor, and each sample still out of reach then gets the anchor that reaches it and
# most of the others.
proc spare_lattice_groups {anchors samples reach half offset_x offset_y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set left [expr {double([$core xMin]) / $dbu}]
    set bottom [expr {double([$core yMin]) / $dbu}]
    set right [expr {double([$core xMax]) / $dbu}]
    set top [expr {double([$core yMax]) / $dbu}]
    set groups {}
    for {set m -2} {$left + ($m - 1) * $reach <= $right} {incr m} {
        for {set n -2} {$bottom + ($n - 1) * $reach <= $top} {incr n} {
            if {($m + $n) % 2} continue
            set x [expr {$left + $offset_x + $m * $reach}]
            set y [expr {$bottom + $offset_y + $n * $reach}]
            # Drop a point whose reach holds no row
            lassign [spare_nearest [list $x $y] $samples] sample distance
            if {$distance > $reach} continue
            lassign [spare_nearest [list [expr {$x - $half}] $y] $anchors] anchor
            if {[lsearch -exact $groups $anchor] < 0} {
                lappend groups $anchor
            }
        }
    }
    set centers [lmap group $groups { list [expr {[lindex $group 0] + $half}] [lindex $group 1] }]
    set lattice [llength $groups]

    set uncovered [spare_uncovered $samples $centers $reach]
    while {[llength $uncovered]} {
        lassign [lindex $uncovered 0] x y
        set best ""
        set best_count 0
        foreach anchor $anchors {
            set center_x [expr {[lindex $anchor 0] + $half}]
            set center_y [lindex $anchor 1]
            if {abs($center_x - $x) + abs($center_y - $y) > $reach} continue
            set count 0
            foreach sample $uncovered {
                if {abs($center_x - [lindex $sample 0]) + abs($center_y - [lindex $sample 1]) <= $reach} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $anchor
                set best_count $count
            }
        }
        if {$best eq ""} {
            error "spares: no free anchor reaches ($x, $y)"
        }
        lappend groups $best
        lappend centers [list [expr {[lindex $best 0] + $half}] [lindex $best 1]]
        set uncovered [spare_uncovered $uncovered $centers $reach]
    }
    puts "spares: lattice at ([format %.0f $offset_x], [format %.0f $offset_y]) um, $lattice points, [llength $groups] groups before dropping those that others cover"
    return $groups
}

# Drop each group whose samples the others reach, those that reach the fewest first
proc spare_prune {groups samples reach half} {
    set reached [lmap group $groups { spare_reached [list [expr {[lindex $group 0] + $half}] [lindex $group 1]] $samples $reach }]
    set counts [lrepeat [llength $samples] 0]
    set order {}
    set index 0
    foreach samples_reached $reached {
        foreach sample $samples_reached {
            lset counts $sample [expr {[lindex $counts $sample] + 1}]
        }
        lappend order [list $index [llength $samples_reached]]
        incr index
    }
    set kept [lrepeat [llength $groups] 1]
    foreach entry [lsort -integer -index 1 $order] {
        set index [lindex $entry 0]
        set needed 0
        foreach sample [lindex $reached $index] {
            if {[lindex $counts $sample] < 2} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            lset kept $index 0
            foreach sample [lindex $reached $index] {
                lset counts $sample [expr {[lindex $counts $sample] - 1}]
            }
        }
    }
    return [lmap group $groups keep $kept { if {$keep} { set group } else continue }]
}

# Plan the gate groups and pick those that also hold flops
# The lattice is tried at 32 offsets over its period, and the one that needs the fewest groups once those
# that others cover are dropped is kept.
# Flops go to the fewest groups that bring every sample within the flop reach, chosen greedily, less
# those that the others cover.
proc plan_spare_groups {gate_reach flop_reach margin clearance port_reach} {
    set rows [spare_rows]
    set keepouts [spare_keepouts $clearance $port_reach]
    lassign [spare_widths] gate_width flop_width
    set width [expr {max($gate_width, $flop_width)}]
    set half [expr {$gate_width / 2}]
    set anchors [spare_anchors $rows $margin $keepouts $width]
    set samples [spare_samples $rows]
    puts "spares: [llength $anchors] free anchors, [llength $samples] samples, gate row [format %.2f $gate_width] um, flop row [format %.2f $flop_width] um"

    set groups {}
    foreach offset_x {0.0 0.25 0.5 0.75 1.0 1.25 1.5 1.75} {
        foreach offset_y {0.0 0.25 0.5 0.75} {
            set trial [spare_lattice_groups $anchors $samples $gate_reach $half \
                [expr {$offset_x * $gate_reach}] [expr {$offset_y * $gate_reach}]]
            set trial [spare_prune $trial $samples $gate_reach $half]
            if {![llength $groups] || [llength $trial] < [llength $groups]} {
                set groups $trial
            }
        }
    }
    set centers [lmap group $groups { list [expr {[lindex $group 0] + $half}] [lindex $group 1] }]
    puts "spares: [llength $groups] groups at the best offset"

    # Groups that hold flops, greedily
    set reach_sets [lmap center $centers { spare_reached $center $samples $flop_reach }]
    set left_over {}
    for {set index 0} {$index < [llength $samples]} {incr index} {
        dict set left_over $index 1
    }
    set flop_groups {}
    while {[dict size $left_over]} {
        set best -1
        set best_count 0
        set group 0
        foreach reached $reach_sets {
            set count 0
            foreach index $reached {
                if {[dict exists $left_over $index]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $group
                set best_count $count
            }
            incr group
        }
        if {$best < 0} {
            error "spares: [dict size $left_over] samples out of every group's flop reach"
        }
        lappend flop_groups $best
        foreach index [lindex $reach_sets $best] {
            dict unset left_over $index
        }
    }

    set flop_anchors [spare_prune [lmap group $flop_groups { lindex $groups $group }] $samples $flop_reach $half]
    set flop_groups [lmap anchor $flop_anchors { lsearch -exact $groups $anchor }]

    # Farthest sample from the nearest group and from the nearest flop group
    set gate_far 0.0
    set flop_far 0.0
    set flop_centers [lmap group $flop_groups { lindex $centers $group }]
    foreach sample $samples {
        set gate_far [expr {max($gate_far, [lindex [spare_nearest $sample $centers] 1])}]
        set flop_far [expr {max($flop_far, [lindex [spare_nearest $sample $flop_centers] 1])}]
    }
    puts "spares: [llength $groups] groups, [llength $flop_groups] with flops, farthest sample [format %.1f $gate_far] um from a group and [format %.1f $flop_far] um from flops"

    set plan {}
    set index 0
    foreach group $groups {
        lappend plan [list {*}$group [expr {[lsearch -exact $flop_groups $index] >= 0}]]
        incr index
    }
    return [lsort -real -index 1 [lsort -real -index 0 $plan]]
}

# Net driven by the compute reset synchronizer: the one after its last stage that reaches reset pins, directly
# or behind one or two pairs of inverters that synthesis put between the bypass multiplexer and the reset pins
proc compute_reset_net {stage_pattern} {
    set block [ord::get_db_block]
    set stage ""
    foreach inst [$block getInsts] {
        if {[string match $stage_pattern [$inst getName]]} {
            set stage $inst
        }
    }
    if {$stage eq ""} {
        error "spares: no register matches $stage_pattern"
    }
    foreach pin [[[$stage findITerm Q] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        foreach term [[$pin getInst] getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set level [list [$term getNet]]
            for {set pair 0} {$pair < 3} {incr pair} {
                foreach net $level {
                    foreach load [$net getITerms] {
                        if {[[$load getMTerm] getName] eq "RESET_B"} {
                            return $net
                        }
                    }
                }
                set level [compute_reset_inverted [compute_reset_inverted $level]]
            }
        }
    }
    error "spares: no reset net after [$stage getName]"
}

# Nets driven by inverters whose inputs are on the given nets
proc compute_reset_inverted {nets} {
    set outputs {}
    foreach net $nets {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || ![string match sg13g2_inv_* [[[$load getInst] getMaster] getName]]} continue
            set output [[$load getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
    }
    return $outputs
}

proc spare_place {inst x y orientation} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus LOCKED
    return [expr {$x + double([[$inst getMaster] getWidth]) / $dbu}]
}

# Create, tie and fix the groups of a plan
# Every gate input and flop data pin is on one of the group's two tie cells, eight loads at most each, and
# the outputs stay open. The flops take the clock port's net, so that the tree gives them an ungated leaf,
# the compute reset and the scan enable, and the chains take them in when they are stitched. Gates and ties
# are kept from every repair. The flops are not, because the tree builder stops at a kept sink.
proc insert_spare_groups {plan clock_port enable_port reset_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set rows [spare_rows]
    set clock [[$block findBTerm $clock_port] getNet]
    set enable [[$block findBTerm $enable_port] getNet]
    set cells 0
    set flops 0
    set index 0
    foreach group $plan {
        lassign $group x y has_flops
        set orientation [spare_row_orient $rows $y]
        set loads {}
        set ties {}
        set kept {}
        foreach tie {tie0 tie1} {
            set inst [odb::dbInst_create $block [$db findMaster $::spare_tie_master] "spare_${index}_$tie"]
            set net [odb::dbNet_create $block "spare_${index}_${tie}_net"]
            [$inst findITerm L_LO] connect $net
            lappend ties $inst $net
            set x [spare_place $inst $x $y $orientation]
            lappend kept $inst $net
            incr cells
        }
        foreach {role master} $::spare_gates {
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${index}_$role"]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend loads $term
                }
            }
            set x [spare_place $inst $x $y $orientation]
            lappend kept $inst
            incr cells
        }

        # Flops on the row above, from the group's west end
        if {$has_flops} {
            set above [expr {$y + $row_height}]
            set flop_x [lindex $group 0]
            set flop_orientation [spare_row_orient $rows $above]
            foreach role $::spare_flops {
                set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_master] "spare_${index}_$role"]
                [$inst findITerm CLK] connect $clock
                [$inst findITerm RESET_B] connect $reset_net
                [$inst findITerm SCE] connect $enable
                lappend loads [$inst findITerm D]
                set flop_x [spare_place $inst $flop_x $above $flop_orientation]
                incr cells
                incr flops
            }
        }

        # Tie the inputs, eight to a tie cell
        set count 0
        foreach load $loads {
            $load connect [lindex $ties [expr {$count < 8 ? 1 : 3}]]
            incr count
        }
        if {$count > 16} {
            error "spares: group $index has $count inputs for two tie cells"
        }
        foreach object $kept {
            $object setDoNotTouch 1
        }
        incr index
    }
    puts "spares: $index groups, $cells cells, $flops flops"
    return $cells
}

# Names of the spare set and the revision wrapper, which no later step may rewire or remove
proc kept_constant_cell {name} {
    return [expr {[string match spare_* $name] || [string match *u_revision.* $name]}]
}

# Tie cells of the revision field, both of each bit
proc revision_ties {} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *u_revision.* [$inst getName]]} {
            lappend ties $inst
        }
    }
    if {[llength $ties] != 16} {
        error "spares: [llength $ties] revision tie cells, not 16"
    }
    return $ties
}

# Keep the revision ties and their nets from every repair
proc keep_revision_ties {} {
    foreach tie [revision_ties] {
        foreach term [$tie getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
        $tie setDoNotTouch 1
    }
}

# Move both ties of each revision bit beside the gate that reads the bit
proc place_revision_ties {} {
    set ties [revision_ties]
    set bits {}
    foreach tie $ties {
        if {![regexp {g_bit\\?\[([0-9]+)\\?\]} [$tie getName] -> bit]} {
            error "spares: no bit in [$tie getName]"
        }
        dict lappend bits $bit $tie
    }
    dict for {bit pair} $bits {
        set reader ""
        foreach tie $pair {
            foreach term [$tie getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                foreach load [[$term getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set reader [$load getInst]
                    }
                }
            }
        }
        if {$reader eq ""} {
            error "spares: revision bit $bit reaches no gate"
        }
        lassign [$reader getLocation] x y
        foreach tie $pair {
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
        }
    }
    return $ties
}
