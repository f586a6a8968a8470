# Pair global and detailed routing

source flow/sfe_pair/setup.tcl

set ::clock_tree_built 1
load_pair_stage cts {slow fast}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Slew limits for the routing repairs, as in the block
set_max_transition 0.9 [current_design]
set_max_transition 0.12 -clock_path [all_clocks]

# Links between the stripes
# The inner halo and ring pins of the two stripes touch at the abutment line, and the router takes them as
# connected. Stop here if any pair of them does not touch, since the router would then have to reach into
# a stripe.
proc stripe_links {} {
    set links {}
    foreach net [[ord::get_db_block] getNets] {
        set terms [$net getITerms]
        if {[llength $terms] != 2 || [llength [$net getBTerms]]} {
            continue
        }
        set stripes [lsort -unique [lmap term $terms {[$term getInst] getName}]]
        if {$stripes eq $::stripe_instances} {
            lappend links $net
        }
    }
    return $links
}
set links [stripe_links]
foreach net $links {
    lassign [$net getITerms] first second
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] < [$b xMin] || [$b xMax] < [$a xMin] || [$a yMax] < [$b yMin] || [$b yMax] < [$a yMin]} {
        error "route: pins of [$net getName] between the stripes do not touch"
    }
}
puts "route: [llength $links] links between the stripes, all with touching pins"

# Antenna diodes across the stripes' edges
# The stripes' abstract carries antenna areas for its pins, but a net that the pair's wires join to a gate
# inside a stripe, or a stripe's long wires to a gate of the pair, can still break the rule in the layout.
# Each such net gets a diode beside the pin or gate, in the nearest row outside the stripe. Clock pins get none.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round(3.78 * $dbu)}]
set stripe_boxes [lmap name $stripe_instances {[$block findInst $name] getBBox}]
proc outside_stripes {x y} {
    foreach box $::stripe_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            if {$x - [$box xMin] < $::row_height * 4} {
                return [list [expr {[$box xMin] - 2 * $::row_height}] $y]
            } elseif {[$box xMax] - $x < $::row_height * 4} {
                return [list [expr {[$box xMax] + $::row_height}] $y]
            }
            return [list $x [expr {[$box yMin] - $::row_height}]]
        }
    }
    return [list $x $y]
}
set diodes 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $links $net] >= 0} {
        continue
    }
    set places {}
    set stripe_driven 0
    foreach term [$net getITerms] {
        if {[[$term getInst] getName] in $stripe_instances && [$term isOutputSignal]} {
            set stripe_driven 1
        }
    }
    foreach term [$net getITerms] {
        set instance [$term getInst]
        if {![$term isInputSignal]} {
            continue
        }
        if {[$instance getName] in $stripe_instances} {
            if {[[$term getMTerm] getName] in {clk ring_clk}} {
                continue
            }
            set box [$term getBBox]
            lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } elseif {$stripe_driven} {
            lappend places [$instance getLocation]
        }
    }
    foreach place $places {
        lassign [outside_stripes {*}$place] x y
        set cell [odb::dbInst_create $block $diode "stripe_diode_$diodes"]
        [$cell findITerm A] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr diodes
    }
}
puts "route: $diodes antenna diodes at the stripes' edges"
detailed_placement
check_placement
global_connect

# Routing layers
# Signals route from Metal2 up: Metal1 holds the rails and the cells' pins, which the router still reaches.
set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2

# Route globally, then repair on the routed estimates and route the changed nets again
# Hold is repaired here only where it fails. The global routes read hold at the registers of the outer columns up
# to 0.1 ns lower at the fast corner than the routed layout does, and a margin here put a delay cell of 0.24 ns
# (0.64 ns at the slow corner) on halo inputs that met hold. The repair on extracted wires below keeps 0.1 ns.
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route
foreach round {1 2} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.2
    repair_timing -hold -hold_margin 0.0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage_timing groute_$round
}
report_boundary_timing groute
check_placement
global_connect

# Diodes at nets over the antenna ratio, with 10% kept in hand
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
save_stage groute

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt

# Repair on extracted wires, by the router's own step
# It stays in this stage, unlike the block's, so that the check below that the router left every link
# unwired also covers the repair's routing.
source $::env(ECO_REPAIR)

# Join each link between the stripes with a wire along its two touching pins
# The router takes touching pins as connected and leaves these nets unwired, and extraction then gives them
# no parasitics. The wire lies within the pins' own shapes, so it adds no metal.
foreach net [stripe_links] {
    if {[$net getWire] ne "NULL"} {
        error "route: the router wired [$net getName] between the stripes"
    }
    lassign [$net getITerms] first second
    set shape [lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0]
    set a [$first getBBox]
    set b [$second getBBox]
    set y [expr {([$a yMin] + [$a yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$shape getTechLayer] ROUTED
    $encoder addPoint [expr {([$a xMin] + [$a xMax]) / 2}] $y
    $encoder addPoint [expr {([$b xMin] + [$b xMax]) / 2}] $y
    $encoder end
}
puts "route: [llength [stripe_links]] links between the stripes, each wired along its touching pins"

# Fill the rows without decap, whose Metal1 breaks a spacing rule next to wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Check rules, antennas and wiring
set markers [count_rule_markers $build/reports/route_check.rpt]
puts "route: $markers router markers"
check_antennas -report_file $build/reports/antenna.rpt
check_net_metal

save_stage route
