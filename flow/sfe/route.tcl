# Global and detailed routing

source flow/sfe/setup.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
source flow/lib/scan_out.tcl
free_scan_outputs scan_en
free_scan_enable scan_en

# Slew limits for the routing repairs
# At the far end of long wires sign-off's slow corner read up to 2.5 times the slew of the router's own
# extraction (2.59 ns for 1.05 ns), so the repairs here keep data slews under 0.9 ns against the Liberty's 2.5 ns.
set_max_transition 0.9 [current_design]
set_max_transition 0.12 -clock_path [all_clocks]

# Routing layers
# Signals route from Metal2 up: Metal1 holds the rails and the cells' pins, which the router still reaches.
set signal_layers Metal2-TopMetal1
set_routing_layers -signal $signal_layers -clock $signal_layers

# Global routing capacity by layer
# One cut on every layer: cuts of 0.65 on Metal2 and 0.5 on Metal3 left twice the overflow and longer detours.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2

# Long clock trunks on the upper layers
source flow/lib/clock_tree.tcl
set long_trunks [long_clock_trunks $long_trunk_span]
route_nets_on_layers $long_trunks $trunk_layers
puts "flow: [llength $long_trunks] clock trunk nets of $long_trunk_span um or more on $trunk_layers"

# Route globally
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# Size the tree's drivers again on the routed estimates
# Routes round macros and congestion are longer than the placement estimate that the tree was sized on.
# Drivers whose loads read over 0.10 ns are raised.
source flow/lib/clock_tree.tcl
foreach round {1 2} {
    global_route -start_incremental
    puts "flow: round $round raised [raise_clock_drivers [get_cells clkbuf_*] 0.10] clock tree drivers on routed estimates"
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Repair timing on the routed estimates, and route the changed nets again
# Nets between the filter and the response SRAMs' pins cross the SRAM row, where only TopMetal1 runs upright,
# and the router's detours move from round to round, so the repair runs three rounds. Margins are sign-off's
# floors plus how far the routed estimate read above sign-off near them.
# Slew and load are left to the change stage, which repairs them at sign-off's wire values. Repaired here
# on routed estimates, they cost a buffer on each of 700 to 1,000 nets of seven to nine loads, none of which
# broke a limit.
source flow/lib/hold.tcl
foreach round {1 2 3} {
    global_route -start_incremental
    repair_failing_setup 0.50
    insert_hold_delays 0.10 0.50
    repair_missed_hold 0.10
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_stage_timing groute_$round
}
check_placement
global_connect
source flow/lib/read_registers.tcl
source flow/lib/bist_registers.tcl
report_bist_paths groute

# Drivers of data nets over 1.2 ns of slew or over the Liberty's load limits
# A round's detour can leave a small gate on a long net: a nor2b_1 on 465 fF read 5.9 ns of slew at slow and
# -1.135 ns on its path, and a buf_1 on 295 fF 1.86 ns and -0.879 ns. Each such driver gets a large buffer
# beside it that takes the whole net; the rest stays with the change stage, which holds data slews to 0.9 ns.
# The design repair, run here against the Liberty's 2.5 ns, also buffered 650 nets that broke no limit, and
# took the layout over its inserted-cell budget.
proc limit_violator_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_clock]} continue
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    return [dict keys $nets]
}
set_max_transition 1.2 [current_design]
set dbu [[ord::get_db_block] getDefUnits]
set limit_nets [limit_violator_nets]
global_route -start_incremental
foreach name $limit_nets {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name load_slew -net_name net
}
puts "flow: [llength $limit_nets] nets over 1.2 ns or the Liberty's load limits buffered at their drivers"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set_max_transition 0.9 [current_design]
report_stage_timing groute_limits

# Stop before detailed routing if setup is far from met
# The routed estimate reads the filter's adder paths up to 0.7 ns below sign-off, where their nets detour
# round the SRAM row: -0.49 ns at the last round gave +0.23 ns at sign-off after the change stage.
if {[sta::worst_slack -max] < -0.6} {
    error "route: setup misses by more than 0.6 ns at global route"
}

# Diodes at nets over the antenna ratio, with 10% kept in hand
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
save_stage groute

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt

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
