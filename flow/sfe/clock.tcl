# Clock trees

source flow/sfe/setup.tcl

load_stage place {slow fast}
set_routing_layers -signal $routing_layers -clock $routing_layers

# Hold the port registers at their pins through this stage's legalizing
# The tree builder put a root buffer on one register's place, and the legalizer pushed the register to
# 31.6 um from its pin, over the floorplan's 30 um.
source flow/lib/ports.tcl
set port_held [lmap {port register} [port_registers] { set register }]
foreach {port flops} [reset_synchronizers] {
    lappend port_held {*}$flops
}
foreach register $port_held {
    $register setPlacementStatus FIRM
}

# Scan outputs low in functional use
# Each chain ends on a working flop, and the interface holds scan_out at 0 while scan_en is 0.
source flow/lib/scan_out.tcl
gate_scan_outputs scan_en [lmap chain {0 1 2 3 4 5 6 7} {format {scan_out[%d]} $chain}]
free_scan_outputs scan_en
free_scan_enable scan_en

# Tie cells beside their loads
# Placement left constant networks of buffers and inverters behind tie cells, some over 1 mm long. The
# timer gives a constant net no slew, so no repair sees them, while sign-off found 3 ns on one.
source flow/lib/spares.tcl
source flow/lib/ties.tcl
retie_constants 160.0
detailed_placement
global_connect

# Split the clock trees at the response SRAM row
# The row spans 84% of the core's width, and the raw SRAMs and the registers that they feed lie above it.
# The tree builder sees no macros, and its nets across the row took up to 1.4 mm of wire round them, which
# broke the clock slew limit at the slow corner. Each gate with registers on both sides gets a copy on the
# far side, and each clock reaches everything above the row through one buffer in the row's gap.
source flow/lib/clock_gates.tcl
set response_row [widest_macro_row]
puts "flow: response row from [lindex $response_row 0] to [lindex $response_row 1] um, gap at [lindex $response_row 2] um"
set split [split_clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1} $response_row 8]
puts "flow: $split clock gates split at the row"
foreach clock_port {clk ring_clk} {
    cross_clock_at_gap $clock_port $response_row sg13g2_buf_16
}
detailed_placement
global_connect

# Clock pin slew limit for the tree and every later repair
# Sign-off holds register clock pins to 150 ps at the typical corner, and the Liberty alone allows far more.
set_max_transition 0.12 -clock_path [all_clocks]

# Plan the leaves from the sinks' density
# Leaves take at most 8 sinks, as the Liberty fanout limit binds clock nets too. A leaf of one net spans what
# holds 8 of that net's sinks at their median density, so that it fills where registers are dense. It stays
# under the response row's height, so that none reaches across an SRAM row: such a leaf left 266 ps at a
# register once routed round the SRAM.
source flow/lib/clock_tree.tcl
set leaf_span [leaf_diameter 8 20.0 [expr {[lindex $response_row 1] - [lindex $response_row 0]}]]
set sink_gates [clock_gates_of_sinks]

# Build both trees
# The tree takes buffers only, so that every way from a clock to its registers has the same cells and edges.
# With wider leaves the tree builder otherwise made a third of them from inverters.
# The macros' BIST clock pins wait off the tree and then join their port's clock pin on its leaf.
set bist_clock_pins [detach_bist_clock_pins]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter $leaf_span -max_skew 0.3 \
    -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
puts "flow: [attach_bist_clock_pins $bist_clock_pins] SRAM BIST clock pins on their port's clock leaf"
report_clock_latency -digits 3
report_clock_skew -digits 3
check_clock_gates_kept $sink_gates

# Share the longest tree nets between two drivers
# On sign-off's extraction, with the vias at the technology LEF's resistance, tree nets of 561 to 996 um with
# two to seven loads read up to 0.1249 ns at slow behind 8x and 16x buffers, against the 0.12 ns clock limit,
# where the layout's own extraction read 0.1149 ns (run record "Release 1.6.1"). A second driver beside the
# first, on the same input, halves the load behind each and adds no cell to any path.
puts "flow: [split_long_clock_nets $long_clock_net_span] tree nets of $long_clock_net_span um or more on two drivers"
global_connect

# Widen and space the trunk nets on Metal3 to Metal5
# Trunk nets, which drive tree cells only, span hundreds of microns. Double width halves their resistance
# and double spacing their coupling.
create_ndr -name clock_trunk -width {Metal3:Metal5 *2} -spacing {Metal3:Metal5 *2}
set tree_cells [get_cells clkbuf_*]
set trunk 0
foreach cell $tree_cells {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] && ![llength [lmap load $loads { expr {[get_property $load is_register_clock] ? $load : [continue]} }]]} {
        assign_ndr -ndr clock_trunk -net [get_full_name $net]
        incr trunk
    }
}
puts "flow: $trunk clock trunk nets on the wide rule"

# Size the tree's drivers for the slow corner
# The tree is built on nominal wire values, and routed trunks read up to 0.129 ns at buffer inputs at the
# slow corner. Drivers whose loads read over 0.09 ns here are raised one size.
estimate_parasitics -placement
foreach round {1 2 3} {
    puts "flow: round $round raised [raise_clock_drivers $tree_cells 0.09] clock tree drivers"
    estimate_parasitics -placement
}
detailed_placement

# Time ports against the built tree
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
set_layout_timing
free_scan_outputs scan_en
free_scan_enable scan_en

# Repair slew and load, then setup, recover power, then repair hold
# Margins are sign-off's floors at 6.4 ns (setup +0.20 ns, hold +0.05 ns) plus how far the next stage's estimate,
# on global routes, read above sign-off at the endpoints near them: with this stage's own estimate error alone
# (0.25 ns), global routing opened at -1.16 ns and its rounds could not close the filter's row pairs. Setup
# repair touches failing paths alone, power recovery sizes cells down without adding or removing buffers, and
# hold repair pads no endpoint that already meets its margin.
source flow/lib/hold.tcl
estimate_parasitics -placement
repair_design
repair_failing_setup 0.55
repair_timing -recover_power 100 -setup_margin 0.55 -skip_buffering -skip_buffer_removal -skip_pin_swap
insert_hold_delays 0.09 0.55
repair_missed_hold 0.09
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_latency -digits 3
report_stage_timing cts
foreach register $port_held {
    $register setPlacementStatus PLACED
}
save_stage cts
