# Endpoint slacks of a layout as each stage times it

source flow/sfe/setup.tcl

set stage_database $::env(STAGE_DATABASE)
set estimate $::env(STAGE_ESTIMATE)
set table $::env(STAGE_TABLE)

set ::clock_tree_built 1
puts "slack: reading $stage_database"
read_corner_libraries {slow fast}
read_db $stage_database
set_layout_timing
source flow/lib/scan_out.tcl
free_scan_outputs scan_en
free_scan_enable scan_en
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.2

# Time the layout with the wires that the stage sees
switch $estimate {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        global_route
        estimate_parasitics -global_routing
    }
    nominal {
        extract_for_timing
    }
    extraction {
        source flow/lib/eco.tcl
        eco_extract
    }
    default {
        error "slack: no estimate $estimate, use placement, global_route, nominal or extraction"
    }
}
puts "slack: $estimate setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# List every endpoint's worst setup slack at the slow corner and hold slack at the fast one
proc endpoint_slacks {channel side corner} {
    set count 0
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -sort_by_slack -corner [sta::find_corner $corner]] {
        puts $channel "$side\t[get_full_name [$path pin]]\t[format %.4f [expr {[$path slack] * 1e9}]]"
        incr count
    }
    return $count
}

set channel [open $table w]
set setup_count [endpoint_slacks $channel max slow]
set hold_count [endpoint_slacks $channel min fast]
close $channel
puts "slack: $setup_count setup and $hold_count hold endpoints into $table"

# Write the worst setup path of each listed endpoint, pin by pin, for tracing
if {[info exists ::env(STAGE_ENDPOINTS)]} {
    set paths $::env(STAGE_PATHS)
    set channel [open $::env(STAGE_ENDPOINTS)]
    set endpoints [split [string trim [read $channel]] "\n"]
    close $channel
    file delete $paths
    foreach endpoint $endpoints {
        report_checks -path_delay max -corner slow -to [get_pins $endpoint] -fields {capacitance slew} \
            -format json >> $paths
    }
    puts "slack: [llength $endpoints] setup paths into $paths"
}
