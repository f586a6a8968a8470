# Pair shift hold repair

source flow/sfe_pair/setup.tcl

set stage $::env(SHIFT_HOLD_STAGE)

# Load the stage with the stripe's shift views alone
# The functional views have no arc to scan_out, and the timer keeps the arcs of the first Liberty read for a
# cell, so a shift corner beside them finds no path into the scan output registers.
puts "flow: loading $stage with the stripe's shift views"
read_corner_libraries {slow fast}
read_lef $stripe_views/$stripe_master.lef
foreach corner {slow fast} {
    set view [lindex [dict get $corner_views $corner] 0]
    set lib $stripe_views/${stripe_master}_shift_$view.lib
    if {![file exists $lib]} {
        error "flow: no shift Liberty of the stripe at $lib, which the block's views step writes"
    }
    read_liberty -corner $corner $lib
}
read_db $build/$stage.odb
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
set_layout_timing

# Wire values of the stage
if {$stage eq "cts"} {
    set_routing_layers -signal $routing_layers -clock $routing_layers
    estimate_parasitics -placement
} else {
    source flow/lib/eco.tcl
    set_max_transition 0.9 [current_design]
    set_max_transition 0.12 -clock_path [all_clocks]
    set clock_slew_limit 0.12
    set signal_layers Metal2-TopMetal1
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_global_routing_layer_adjustment Metal2-TopMetal1 0.2
    eco_extract
}
report_boundary_timing ${stage}_shift

# Scan output registers that take the stripes' scan outputs, through any hold cells
set scan_ends {}
foreach pin [get_pins -of_objects [get_cells $stripe_instances] -filter "direction == output"] {
    if {![string match {scan_out*} [get_property $pin lib_pin_name]]} continue
    foreach load [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $load lib_pin_name] eq "D"} {
            lappend scan_ends $load
        }
    }
}
if {[llength $scan_ends] != 16} {
    error "flow: [llength $scan_ends] registers take the stripes' scan outputs, not 16"
}

# Time hold into these registers alone
# Shift mode runs clk at 40 ns, so the repair would pad functional paths with delay that the functional period
# has no room for. Every other endpoint's hold check is cut in this session.
set scan_names [lmap pin $scan_ends {get_full_name $pin}]
set others {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]] {
    if {[get_full_name $pin] ni $scan_names} {
        lappend others $pin
    }
}
set_false_path -hold -to $others

# Write the slack of each register at both corners and stop on an untimed one or another endpoint
proc scan_hold_figures {label} {
    set report $::build/reports/$::stage.shift_hold.txt
    set out [open $report [expr {$label eq "before" ? "w" : "a"}]]
    set worst {}
    foreach pin $::scan_ends {
        set line "$label [get_full_name $pin]"
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $corner] 0]
            if {$path eq ""} {
                close $out
                error "flow: no shift hold path to [get_full_name $pin] at $corner"
            }
            set slack [get_property $path slack]
            append line " $corner [format %.4f $slack]"
            dict lappend worst $corner $slack
        }
        puts $out $line
    }
    close $out
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        if {$end ni $::scan_names} {
            error "flow: the shift hold session times $end, outside the scan output registers"
        }
    }
    set figures {}
    dict for {corner slacks} $worst {
        lappend figures "[format %.3f [tcl::mathfunc::min {*}$slacks]] ns at $corner"
    }
    puts "flow: $::stage shift hold $label at [llength $::scan_ends] scan output registers: [join $figures {, }]"
}
scan_hold_figures before

# Repair with the functional stages' margin
set hold_margin 0.1
set hold_cells [llength [get_cells -quiet hold*]]
set changed 0
if {$stage eq "cts"} {
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin -setup_margin 1.5
        detailed_placement
        check_placement
        global_connect
        estimate_parasitics -placement
        set changed 1
    }
} else {
    set eco_hold_margin $hold_margin
    foreach round {1 2 3} {
        if {![eco_round $clock_slew_limit hold]} break
    }
    set out [open $build/reports/eco_shift_changes.txt w]
    puts $out "rounds $eco_rounds"
    if {$eco_rounds} {
        lassign [eco_checks] markers antennas
        puts $out "router_markers $markers"
        puts $out "antenna_violations $antennas"
        puts "flow: eco shift hold: $eco_rounds rounds, $markers router markers, $antennas antenna violations"
        set changed 1
    }
    foreach kind {inserted resized moved removed} {
        foreach line [dict get $eco_changes $kind] {
            puts $out "$kind $line"
        }
    }
    foreach net [dict get $eco_changes nets] {
        puts $out "rerouted $net"
    }
    close $out
}
puts "flow: $stage shift hold repair added [expr {[llength [get_cells -quiet hold*]] - $hold_cells}] hold cells"
scan_hold_figures after
report_checks -path_delay min -to $scan_ends -group_path_count 16 -format end -digits 4 \
    >> $build/reports/$stage.shift_hold.txt

# Save the stage only if the repair changed it
if {$changed} {
    save_stage $stage
}
