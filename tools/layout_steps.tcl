# Layout steps with the router's own commands

# Extract the routed nets with the kit's rules and hand them to the timer
proc extract_for_timing {} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
    extract_parasitics -for_timing
}

# Check the routed layout against the technology rules and count the router's markers
proc count_rule_markers {report_file} {
    detailed_route -check_only -output_drc $report_file
    set report [open $report_file]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    return $markers
}

# Stop on any open, dead end, ring or joint in the metal
# The rule check sees spacing and width, not how the metal of a net joins up.
proc check_net_metal {} {
    set faults [check_wiring]
    puts "route: $faults wiring faults"
    if {$faults > 0} {
        error "route: $faults wiring faults"
    }
}

# Repair setup on the failing paths alone, to the margin
proc repair_failing_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells
}

# Repair hold at the endpoints under the margin alone, padding none that meets it
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Build the clock trees with each register clock pin's set latency taken as skew on purpose
# The tree builder removes the latencies once the tree holds them, so the pins are timed as propagated.
proc build_clock_trees_at_pin_latency {args} {
    clock_tree_synthesis {*}$args -latency_as_skew
}

# Keep nets to a range of routing layers in routing and its repairs, also behind buffers that repairs add
proc route_nets_on_layers {nets layers} {
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
    }
}
