# Faults for the change stage to find

source flow/sfe/setup.tcl

set source_build $::env(PLANT_FROM)
set source_stage eco
if {[info exists ::env(PLANT_STAGE)]} {
    set source_stage $::env(PLANT_STAGE)
}
if {[file normalize $source_build] eq [file normalize $build]} {
    error "plant: PLANT_FROM and FLOW_BUILD must differ, since the faulty layout replaces the route stage"
}
puts "plant: reading $source_build/$source_stage.odb, writing the faulty route stage into $build"
set ::clock_tree_built 1
read_corner_libraries {slow fast}
read_db $source_build/$source_stage.odb
set_layout_timing
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2
extract_for_timing
set block [ord::get_db_block]

# Pick the largest clock tree buffer, the one with the most loads among them
set driver ""
set best {0 0}
foreach cell [lsort [lmap cell [get_cells clkbuf_*] {get_full_name $cell}]] {
    if {![regexp {^sg13g2_buf_(\d+)$} [get_property [get_cells $cell] ref_name] -> size]} continue
    set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
    if {$size > [lindex $best 0] || ($size == [lindex $best 0] && $loads > [lindex $best 1])} {
        set best [list $size $loads]
        set driver [get_cells $cell]
    }
}
set most [lindex $best 1]
if {$driver eq ""} {
    error "plant: no clock tree buffer found"
}

# Pick the hold buffer whose removal leaves its register input the least hold slack
set hold_buffer ""
set least 1e9
foreach cell [get_cells hold*] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1 || ![llength [get_pins -of_objects [$loads instance] -filter "is_register_clock == 1"]]} continue
    set delay [expr {[get_property $output arrival_min] - [get_property $input arrival_min]}]
    set slack [expr {[get_property $loads slack_min] - $delay}]
    if {$slack < $least} {
        set least $slack
        set hold_buffer $cell
        set hold_end [get_full_name $loads]
    }
}
if {$hold_buffer eq ""} {
    error "plant: no hold buffer with a single load found"
}

# Plant both faults with the routes open
remove_fillers
global_route -start_incremental
set driver_name [get_full_name $driver]
set driver_master [get_property $driver ref_name]
set input_net [get_full_name [get_nets -of_objects [get_pins -of_objects $hold_buffer -filter "direction == input"]]]
set hold_name [get_full_name $hold_buffer]
set hold_master [get_property $hold_buffer ref_name]
replace_cell $driver sg13g2_buf_2
remove_buffers $hold_name
puts "plant: sized $driver_name from $driver_master to sg13g2_buf_2 ($most loads)"
puts "plant: removed $hold_name ($hold_master) ahead of $hold_end, about [format %.3f $least] ns of hold slack\
    left without it, and joined its load to $input_net"

# Route the touched nets again
set nets [list $input_net]
foreach term [[$block findInst $driver_name] getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$term getNet] getName]
    }
}
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/plant_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Time the faults on the new wires
extract_for_timing
puts "plant: now [format %.4f [get_property [get_pins $driver_name/X] slew_max]] ns slew at $driver_name/X,\
    hold slack [format %.3f [get_property [get_pins $hold_end] slack_min]] ns at $hold_end"

# Save the faulty layout as this folder's route stage
file mkdir $build/reports
save_stage route
puts "plant: done, rerouted [llength $nets] nets"
