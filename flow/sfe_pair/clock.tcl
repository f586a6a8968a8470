# Pair clock trees

source flow/sfe_pair/setup.tcl

load_pair_stage place {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers
estimate_parasitics -placement
report_boundary_timing place

# Clock pin slew limit for the tree and every later repair
set_max_transition 0.12 -clock_path [all_clocks]

# Build both trees
# The stripes' Liberty gives each clock pin its own tree's insertion delay, and the builder balances the
# boundary registers against it, so that a register and the stripe that it talks to see one clock edge.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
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
