# Metal-only change 1: extract trailers flag results that are not measured, and revision 0x02

source flow/sfe/setup.tcl

# Load the base layout, routed and signed off
set ::clock_tree_built 1
read_corner_libraries {slow fast}
read_db $::env(ECO_START)
set_layout_timing
source flow/lib/scan_out.tcl
free_scan_outputs scan_en
free_scan_enable scan_en
source flow/lib/eco.tcl
source flow/lib/metal_eco.tcl
set metal_eco_name eco1
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Time the base as sign-off does, for the paths that the change touches
eco_extract
set base_setup [sta::worst_slack -max]
set base_hold [sta::worst_slack -min]
puts "metal eco: base setup [format %.3f $base_setup] ns, hold [format %.3f $base_hold] ns"
global_route -start_incremental

# Find the result queue's head signals
# The pop toggles the read pointer, the trailer read pointer toggles on a popped trailer, and the head's
# trailer mark, measured flag and status bit 5 are the read multiplexers of their entry arrays.
set head_pop [toggle_enable_net [eco_inst {u_result_queue.read_pointer\[0\]$_DFFE_PP0P_}]]
set head_trailer [array_read_net u_result_queue.entry_trailer 16 u_result_queue.read_pointer]
set head_measured [array_read_net u_result_queue.entry_measured 16 u_result_queue.read_pointer]
puts "metal eco: head pop [$head_pop getName], trailer [$head_trailer getName], measured [$head_measured getName]"

# Find the gate that forms bit 29 of a status beat: status bit 5 where the head is not a trailer
set bit29_gate ""
foreach term [$head_trailer getITerms] {
    if {![$term isInputSignal]} continue
    set inverter [$term getInst]
    if {![string match sg13g2_inv_* [master_of $inverter]]} continue
    foreach load [[pin_net $inverter Y] getITerms] {
        if {![$load isInputSignal]} continue
        set gate [$load getInst]
        foreach out [$gate getITerms] {
            if {![$out isOutputSignal]} continue
            # The entries' status words are flattened, eight bits an entry, so bit 5 is index 5 modulo 8
            set registers [cone_registers [$out getNet] 8]
            set bit5 0
            set others 0
            foreach name $registers {
                if {[regexp {entry_status\\?\[([0-9]+)\\?\]} $name -> index]} {
                    if {$index % 8 == 5} {
                        incr bit5
                    } else {
                        incr others
                    }
                }
            }
            if {$bit5 == 16 && $others == 0 && [dict size [cone_arrays $registers]] == 3} {
                set bit29_gate $gate
                set bit29_net [$out getNet]
            }
        }
    }
}
if {$bit29_gate eq ""} {
    error "metal eco: no gate of status bit 5 against the trailer mark"
}
set bit29_loads [lmap term [$bit29_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
if {[llength $bit29_loads] != 1} {
    error "metal eco: [llength $bit29_loads] loads on [$bit29_net getName], not one"
}
set bit29_load [lindex $bit29_loads 0]
set bit29_pin "[[$bit29_load getInst] getName]/[[$bit29_load getMTerm] getName]"
puts "metal eco: bit 29 of a status beat is [$bit29_net getName] from [$bit29_gate getName], read by $bit29_pin"

# Time the paths through bit 29 before the change
set report $build/reports/eco1_paths_before.txt
set out [open $report w]
close $out
report_checks -through [get_pins $bit29_pin] -path_delay max -digits 3 >> $report
report_checks -through [get_pins $bit29_pin] -path_delay min -digits 3 >> $report

# Take a spare flop for the flag, nearest to the head signals and the bit 29 reader
set flag_near [list [net_driver $head_pop] [net_driver $head_trailer] [net_driver $head_measured] [$bit29_load getInst]]
lassign [nearest_spare flop0 [centroid $flag_near]] flag flag_distance
lassign [nearest_spare flop1 [centroid $flag_near]] other other_distance
if {$other_distance < $flag_distance} {
    lassign [list $other $other_distance] flag flag_distance
}
lappend metal_eco_taken [$flag getName]
lappend metal_eco_records [list [$flag getName] [master_of $flag] "flag of a result sent that is not measured" [format %.1f $flag_distance]]
puts "metal eco: flag on [$flag getName], [format %.1f $flag_distance] um from the cells it connects"
set flag_net [pin_net $flag Q]

# Build the flag's next state: on a pop, cleared by a trailer, else set by a status that is not measured
# next = pop ? !(trailer | (measured & !flag)) : flag
lassign [take_spare inv "flag inverted" [list A $flag_net] [list $flag]] flag_inverter flag_low
lassign [take_spare aoi "no trailer, and not measured or flagged" \
    [list A1 $head_measured A2 $flag_low B1 $head_trailer] [list $flag]] set_gate set_net
lassign [take_spare mux "flag kept or changed by the pop" [list A0 $flag_net A1 $set_net S $head_pop] [list $flag]] \
    next_gate next_net
rewire $flag D $next_net

# Put the inverted flag into bit 29 of a trailer beat, where the gate reads 1
# The gate gives the inverse of status bit 5 on a status beat and 1 on a trailer.
lassign [take_spare mux "bit 29 of the head, trailer or status" \
    [list A0 $bit29_net A1 $flag_low S $head_trailer] [list [$bit29_load getInst]]] bit29_mux bit29_new
set reader [$bit29_load getInst]
set reader_pin [[$bit29_load getMTerm] getName]
rewire $reader $reader_pin $bit29_new
note_net $bit29_net

# Revision 0x02: bit 0 to 0 and bit 1 to 1
flip_revision_bit 0
flip_revision_bit 1

# Keep the taken cells and every spare tie net from later steps
foreach name $metal_eco_taken {
    [eco_inst $name] setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_tie*_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Route the changed nets
route_changed_nets
if {[llength [$block getInsts]] != $cells_before} {
    error "metal eco: [llength [$block getInsts]] cells against $cells_before at the start"
}

# Time the result and check it
eco_extract
puts "metal eco: setup [format %.3f $base_setup] to [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f $base_hold] to [format %.3f [sta::worst_slack -min]] ns"
lassign [eco_checks] markers antennas
puts "metal eco: [llength $metal_eco_taken] spare cells taken, [llength $metal_eco_nets] nets changed, $markers router markers, $antennas antenna violations"

# Record the cells taken and the nets changed
set record [open $build/reports/eco1_changes.tsv w]
puts $record "cell\tmaster\tfunction\tdistance_um"
foreach entry $metal_eco_records {
    puts $record [join $entry "\t"]
}
close $record
set record [open $build/reports/eco1_nets.txt w]
puts $record [join $metal_eco_nets "\n"]
close $record

# Time the changed paths after the change
set report $build/reports/eco1_paths.txt
set out [open $report w]
close $out
foreach {label pins} [list flag [list [$flag findITerm D]] bit29 [list $bit29_load]] {
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        report_checks -through [get_pins $name] -path_delay max -digits 3 >> $report
        report_checks -through [get_pins $name] -path_delay min -digits 3 >> $report
    }
}

save_stage eco
