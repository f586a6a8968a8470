# Flat timing of the pair at one corner

# The stand-alone timer takes its thread count from the command line
proc set_thread_count {count} {}
source flow/sfe/setup.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$corner $mode"
set report_file $::env(CHECK_REPORT)

proc note {text} {
    puts "flat-pair: $::label: $text"
}

# Check the inputs
# The pair's netlist and parasitics exist only once the pair is routed. With CHECK_STRIPE_LIB the stripes are
# timed on their Liberty view, as the pair's sign-off times them, in place of their netlist and parasitics.
set stripe_lib [expr {[info exists ::env(CHECK_STRIPE_LIB)] ? $::env(CHECK_STRIPE_LIB) : ""}]
set inputs {CHECK_PAIR_NETLIST "the routed pair" CHECK_PAIR_SPEF "the routed pair" CHECK_PAIR_SDC "the pair's constraints"}
if {$stripe_lib eq ""} {
    lappend inputs CHECK_NETLIST "the routed block" CHECK_SPEF "the routed block"
} else {
    lappend inputs CHECK_STRIPE_LIB "the block's timing view"
}
set missing 0
foreach {name what} $inputs {
    if {![file readable $::env($name)]} {
        note "FAIL  no file $::env($name) ($name), so $what cannot be timed"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# Take sign-off's extraction of the corner alone, for the pair and for the block
source scripts/spef_corner.tcl
set spef_names {CHECK_PAIR_SPEF}
if {$stripe_lib eq ""} {
    lappend spef_names CHECK_SPEF
}
foreach name $spef_names {
    set fault [spef_corner_fault $::env($name) $corner]
    if {$fault ne ""} {
        note "FAIL  $fault ($name)"
        incr missing
    }
}
if {$missing} {
    exit 1
}

# Read the cells and SRAMs of the corner, the netlists and their parasitics
lassign [dict get $corner_views $corner] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
if {$stripe_lib eq ""} {
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib
    }
    note "reading $::env(CHECK_NETLIST) and $::env(CHECK_PAIR_NETLIST)"
    read_verilog $::env(CHECK_NETLIST)
} else {
    note "reading $stripe_lib and $::env(CHECK_PAIR_NETLIST)"
    read_liberty $stripe_lib
}
read_verilog $::env(CHECK_PAIR_NETLIST)
link_design sfe_pair
set stripes [get_cells -filter "ref_name == $design"]
if {[llength $stripes] != 2} {
    note "FAIL  [llength $stripes] instances of $design in the pair"
    exit 1
}
note "reading $::env(CHECK_PAIR_SPEF) into the pair"
read_spef $::env(CHECK_PAIR_SPEF)
if {$stripe_lib eq ""} {
    foreach stripe $stripes {
        note "reading $::env(CHECK_SPEF) into [get_full_name $stripe]"
        read_spef -path [get_full_name $stripe] $::env(CHECK_SPEF)
    }
}

# Read the pair's constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_PAIR_SDC)
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Bound the stripes' crossings as the stripe's constraints do
# The pair's constraints name no crossing, since its own registers never cross between the clocks. Inside the
# stripes the synchronizers' first stages keep their bound of one compute period, with no hold check.
if {$stripe_lib eq ""} {
    set compute_period [get_property [get_clocks clk] period]
    set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay $compute_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Time setup and hold over both stripes and the pair
set report [open $report_file w]
puts $report "corner $corner mode $mode"
if {$stripe_lib eq ""} {
    puts $report "block $::env(CHECK_NETLIST) $::env(CHECK_SPEF)"
} else {
    puts $report "block $stripe_lib"
}
puts $report "pair $::env(CHECK_PAIR_NETLIST) $::env(CHECK_PAIR_SPEF)"
close $report
set failures 0
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    set text "$check: worst slack [format %.3f $worst] ns, $failing failing endpoints"
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        append text " (worst at [get_full_name [$end pin]], [$end check_role])"
    }
    if {$worst < 0 || $failing > 0} {
        note "FAIL  $text"
        incr failures
    } else {
        note "pass  $text"
    }
    sta::with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 3]
    set report [open $report_file a]
    puts $report "$check: [format %.3f $worst] ns, $failing failing endpoints"
    puts $report $paths
    close $report
}

# Report the halo hop in both directions
# Each link runs from a halo output register of one stripe to a halo input register of the other, flop to flop
# in one compute cycle. Flat, the paths pass the leaf pins on the stripes' port nets. On the views, they pass
# the stripes' own pins.
proc link_pins {pattern} {
    if {$::stripe_lib ne ""} {
        return [get_pins $pattern]
    }
    set pins {}
    foreach pin [get_pins -of_objects [get_nets $pattern]] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}

lassign [lsort [lmap stripe $stripes {get_full_name $stripe}]] stripe_west stripe_east
foreach {direction from_pattern to_pattern} [list \
    "$stripe_west to $stripe_east" "$stripe_west/halo_e_out_*" "$stripe_east/halo_w_in_*" \
    "$stripe_east to $stripe_west" "$stripe_east/halo_w_out_*" "$stripe_west/halo_e_in_*"] {
    set from_pins [link_pins $from_pattern]
    set to_pins [link_pins $to_pattern]
    foreach {side check} {max setup min hold} {
        # Require a timed path into every one of the 38 links
        set paths {}
        if {[llength $from_pins] == 38 && [llength $to_pins] == 38} {
            set paths [find_timing_paths -through $from_pins -through $to_pins -path_delay $side -sort_by_slack \
                -group_path_count 1000 -endpoint_path_count 1]
        }
        if {[llength $paths] != 38} {
            note "FAIL  halo hop $direction: [llength $paths] timed $check paths over [llength $from_pins] and\
                [llength $to_pins] link pins, 38 expected"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set text "halo hop $direction: $check slack [format %.3f $slack] ns,\
            [get_full_name [get_property $path startpoint]] to [get_full_name [$path pin]]"
        if {$slack < 0} {
            note "FAIL  $text"
            incr failures
        } else {
            note "pass  $text"
        }
        set report [open $report_file a]
        puts $report $text
        close $report
    }
}

# Verdict of the session
if {$failures} {
    note "FAIL (report $report_file)"
    exit 1
}
note "PASS (report $report_file)"
exit 0
