# Global placement and scan chains

source flow/sfe/setup.tcl
source flow/lib/scan.tcl

load_stage floorplan

# First placement, for the flops' places
set_routing_layers -signal $routing_layers -clock $routing_layers
set placement_density 0.62
global_placement -timing_driven -density $placement_density
report_stage_timing place_first

# Stitch chains by location, numbered by clock in the order of the settings
set chain 0
foreach {clock count} $scan_chains {
    foreach flops [order_chains [scan_units $clock $scan_first_stage] $count] {
        stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
    }
}

# Buffer every port, the scan ports among them now that they are wired
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# Place again with the chains and port buffers
global_placement -incremental -timing_driven -density $placement_density

# Repair slew, load and fan-out, which also builds the scan enable tree, then setup, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Join the supplies of the cells added since the floorplan
global_connect

estimate_parasitics -placement
report_stage_timing place
save_stage place
write_verilog $build/place.v
