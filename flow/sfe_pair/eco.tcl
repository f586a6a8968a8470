# Pair engineering change on extracted wires

source flow/sfe_pair/setup.tcl

set ::clock_tree_built 1
load_pair_stage route {slow fast}
source flow/lib/eco.tcl

# Limits and layers as in routing
set_max_transition 0.9 [current_design]
set_max_transition 0.12 -clock_path [all_clocks]
set clock_slew_limit 0.12
set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2

# Read the routed pair as sign-off will
eco_extract
set before [eco_figures $clock_slew_limit]
puts "flow: eco read [figure_text $before]"
report_boundary_timing eco_before

# Fix what the sign-off wire values show, up to three rounds
foreach round {1 2 3} {
    if {![eco_round $clock_slew_limit]} break
}
set after [eco_figures $clock_slew_limit]

# Keep every link between the stripes wired along its touching pins
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    set terms [$net getITerms]
    if {[llength $terms] != 2 || [llength [$net getBTerms]]} continue
    if {[lsort -unique [lmap term $terms {[$term getInst] getName}]] eq $stripe_instances && [$net getWire] eq "NULL"} {
        incr unwired
    }
}
if {$unwired} {
    error "eco: $unwired links between the stripes lost their wires"
}

# Check, save and list the changes
lassign [eco_checks] markers antennas
save_stage eco
report_stage_timing eco
report_boundary_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco.timing.txt
write_eco_changes $before $after $markers $antennas
eco_summary $before $after $markers $antennas
