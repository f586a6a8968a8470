# Global placement and scan chains

source flow/sfe/setup.tcl
source flow/lib/scan.tcl
source flow/lib/ports.tcl

load_stage floorplan

# Time the scan enable at the tester's period, as the later stages do
set_max_delay 40.0 -from [get_ports scan_en]

# Fix the port registers next to their pins
# The halo, ring and stream registers that a port reaches through buffers alone sit on the rows at their
# pins, so that the long wire of a boundary path runs inside the block, where it has a whole period.
# Each slot keeps 2.88 um (six sites) for the port buffer, which buffer_ports adds after the first placement.
# The reset synchronizers join them, because the reset input reaches both stages' reset pins. Left to the
# placer, the compute synchronizer went up to 1 mm from rst_n, behind 16 slew buffers on its recovery path.
# Each synchronizer's test-mode bypass multiplexer joins its flops. Left to the placer, the compute one went
# 1 mm into the core, and the wire to it from the synchronizer, buffered round a detour, took 1.8 ns of the
# recovery paths to the far registers (+0.143 ns at sign-off against the +0.20 ns floor).
set port_slots [place_port_registers 2.88]
puts "ports: [llength $port_slots] port registers, synchronizer flops and bypass multiplexers fixed at their pins"

# Fix the SRAM read registers next to their macro pins
# The read paths take most of the period inside the macros. Left to the placer, some registers landed across
# the response row, 300 um from their pins, and a buffer on that wire cost 0.19 ns of the worst read path.
source flow/lib/read_registers.tcl
set read_registers [place_read_registers 4]
puts "read registers: [llength $read_registers] fixed beside their macro pins"

# Fix the BIST registers on the rows after the read registers'
# Each macro's pin registers, compare stage and fail flag stand beside its pin edge, one stage from its pins
# and read registers, so that no BIST path crosses the core. The controller is left to the placer.
source flow/lib/bist_registers.tcl
set bist_registers [place_bist_registers 4 4]
puts "bist registers: [llength $bist_registers] fixed beside their macro pins"

# First placement, for the flops' places
# The placer weights nets by timing but leaves the netlist to the repairs after it. Its own buffering kept
# 6,900 rebuffer cells in release 1.1, most on paths that ended with ample slack at sign-off.
set_routing_layers -signal $routing_layers -clock $routing_layers
set placement_density 0.62
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density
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

# Put each port buffer between its register and its pin
puts "ports: [place_port_buffers $port_slots] port buffers beside their registers"

# Buffer the BIST patterns along the pin edges, in groups of the Liberty's fanout limit
set bist_buffers [buffer_bist_patterns 8 sg13g2_buf_4 8]
puts "bist patterns: [llength $bist_buffers] buffers beside the pin edges"

# Place again with the chains and port buffers, then free the port cells for repair and legalization
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $placement_density
foreach register [concat $read_registers $bist_registers $bist_buffers] {
    $register setPlacementStatus PLACED
}
foreach slot $port_slots {
    [lindex $slot 0] setPlacementStatus PLACED
    set buffer [port_buffer [lindex $slot 1]]
    if {$buffer ne ""} {
        $buffer setPlacementStatus PLACED
    }
}

# Put the revision ties beside the read logic of the ID, for the legalizer to fix them there
source flow/lib/spares.tcl
set revision [place_revision_ties]

# Repair slew, load and fan-out, which also builds the scan enable tree, then setup on failing paths alone,
# and legalize around the port and read registers, which stay where they were fixed
# Legalizing them with the rest moved one port register 17 um from its slot, 37.7 um from its pin.
estimate_parasitics -placement
repair_design
repair_failing_setup 0.0
set held [concat $read_registers $bist_registers $bist_buffers [lmap slot $port_slots { lindex $slot 0 }]]
foreach register $held {
    $register setPlacementStatus FIRM
}
detailed_placement
foreach register $held {
    $register setPlacementStatus PLACED
}
foreach tie $revision {
    $tie setPlacementStatus LOCKED
}

# Join the supplies of the cells added since the floorplan
global_connect

# Report the farthest port register
lassign [port_register_reach] reach reach_port
puts "ports: farthest port register [format %.1f $reach] um from its pin ($reach_port)"

estimate_parasitics -placement
report_stage_timing place
report_bist_paths place
save_stage place
write_verilog $build/place.v
