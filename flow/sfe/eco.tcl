# Engineering change on extracted wires

source flow/sfe/setup.tcl

set ::clock_tree_built 1
load_stage route {slow fast}
source flow/lib/scan_out.tcl
free_scan_outputs scan_en
free_scan_enable scan_en
source flow/lib/eco.tcl

# Limits and layers as in routing
set_max_transition 0.9 [current_design]
set_max_transition 0.12 -clock_path [all_clocks]
set clock_slew_limit 0.12
set eco_data_slew_limit 0.9
# The SRAMs' fast-corner limit of 0.38 ns over 2.5, the most that sign-off read above this extraction at the far
# end of long wires
set eco_macro_pin_slew 0.152

# Margins at sign-off's wire values
# Sign-off's floors at 6.4 ns (setup +0.20 ns, hold +0.05 ns) plus the most that this extraction read above sign-off,
# and 0.03 ns of setup and 0.02 ns of hold in reserve. Flat timing of the pair reads a block's hold a few ps
# worse than the block alone. Hold repair pads no endpoint that already meets its margin.
set eco_setup_margin 0.25
set eco_hold_margin 0.10
set eco_hold_missed_only 1
set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2

# Long clock trunks keep their layers when a round routes them again
source flow/lib/clock_tree.tcl
route_nets_on_layers [long_clock_trunks $long_trunk_span] $trunk_layers

# Read the routed block as sign-off will
eco_extract
set before [eco_figures $clock_slew_limit]
puts "flow: eco read [figure_text $before]"

# Fix the clock trees first where a pin is over the limit
# Hold repair against a tree that is still too slow pads paths that the fixed tree no longer needs: a
# driver planted at the smallest size cost 610 hold buffers when the router's repair ran first.
if {[dict get $before clock_over] > 0} {
    eco_round $clock_slew_limit clock
}

# Repair on extracted wires, by the router's own step
# It times nominal wires, and its margins are sign-off's floors plus how far that read above sign-off at the
# endpoints near them. The rounds below take what is left to the margins above.
set eco_repair_setup_margin 0.25
set eco_repair_hold_margin 0.08
set eco_repair_failing_only 1
remove_fillers
set cells [eco_snapshot]
source $::env(ECO_REPAIR)
eco_record $cells
fill_rows
eco_extract
puts "flow: eco after the router's repair [figure_text [eco_figures $clock_slew_limit]]"

# Fix what the sign-off wire values still show, up to five rounds
# A slew buffer can take hold at a neighbouring endpoint back under its margin, which only a later round sees.
foreach round {1 2 3 4 5} {
    if {![eco_round $clock_slew_limit {design setup hold clock detour macro}]} break
}
set after [eco_figures $clock_slew_limit]

# Check, save and list the changes
lassign [eco_checks] markers antennas
save_stage eco
report_stage_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/eco.timing.txt
write_eco_changes $before $after $markers $antennas
eco_summary $before $after $markers $antennas
