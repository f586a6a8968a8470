# Pair placement

source flow/sfe_pair/setup.tcl

load_pair_stage floorplan
set_routing_layers -signal $routing_layers -clock $routing_layers

# Place the boundary registers next to the pins that they serve
set placement_density 0.6
global_placement -timing_driven -density $placement_density
report_stage_timing place_first

# Buffer every port
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# Keep each port's net to its buffer out of the repairs
# On the release 1.5 views the setup repair rebuffered rst_n from the port itself, and the hold repair then put a
# delay cell there, so the port met logic with no buffer between.
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ne "SIGNAL" || [$term getName] in {clk ring_clk}} continue
    set_dont_touch [get_nets [[$term getNet] getName]]
}
global_placement -incremental -timing_driven -density $placement_density

# Repair slew, load and fan-out, which also buffers the reset and scan enable nets to both stripes, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Join the supplies of the cells added since the floorplan
global_connect

estimate_parasitics -placement
report_stage_timing place
save_stage place
