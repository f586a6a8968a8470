# Pair clock trees

source flow/sfe_pair/setup.tcl

load_pair_stage place {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement
report_boundary_timing place

# Clock pin slew limit for the tree and every later repair
set_max_transition 0.12 -clock_path [all_clocks]

# Aim the pair's registers at the stripes' mean register arrival
# The tree builder balances a register against the latest insertion delay that a stripe's Liberty gives its
# clock pin (max_clock_tree_path), while the block's port budgets count from its mean register arrival. That
# mean lies within 15 ps of the midpoint between the view's earliest and latest insertion delay, so each
# register clock pin asks for half that spread less latency, which the builder turns into skew.
proc insertion_spread {clock_pin} {
    set lib $::stripe_views/${::stripe_master}_[lindex [dict get $::corner_views slow] 0].lib
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock_pin\")" $text]
    set delays {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $type;" $text $start]
        if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> delay]} {
            error "flow: no $type at $clock_pin in $lib"
        }
        lappend delays $delay
    }
    lassign $delays earliest latest
    return [expr {($latest - $earliest) / 2}]
}
foreach clock {clk ring_clk} {
    set spread [insertion_spread $clock]
    set_clock_latency -[format %.3f $spread] [all_registers -clock $clock -clock_pins]
    puts "flow: $clock registers aimed [format %.3f $spread] ns ahead of the stripes' latest insertion delay"
}

# Build both trees
build_clock_trees_at_pin_latency -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
report_clock_latency -digits 3
report_clock_skew -digits 3

# Time ports against the built tree
set ::clock_tree_built 1
set_layout_timing
estimate_parasitics -placement
report_boundary_timing cts_built

# Repair slew and load, then setup, then hold with margin
# Hold repair keeps 1.5 ns of setup in hand, so that it pads the paths that have room and not a port buffer that
# many paths share. Its largest delay cell gives 0.23 ns at the fast corner and costs 0.62 ns at the slow one.
repair_design
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1 -setup_margin 1.5
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_latency -digits 3
report_stage_timing cts
report_boundary_timing cts
save_stage cts
