# Pair settings

set design sfe_pair
set build $::env(FLOW_BUILD)
set netlist $build/synth.v
set sdc_file constraints/sfe_pair.sdc

# The memories lie inside the stripes, so the pair reads no macro of the kit
set macro_masters {}

# Views of the hardened stripe, named as the block's views step writes them
set stripe_master sfe
set stripe_instances {u_stripe0 u_stripe1}
set stripe_views build/sfe/views
if {[info exists ::env(STRIPE_VIEWS)]} {
    set stripe_views $::env(STRIPE_VIEWS)
}

# Cells that layout steps may not add
set layout_dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set routing_layers Metal1-TopMetal1

set_thread_count 4
source flow/lib/flow.tcl

# Read the kit's views, then the stripe's abstract and its Liberty of each corner
# With several corners the session times setup at the slow one and hold at the fast one, as the repairs need.
proc read_pair_views {{corners slow}} {
    set lef $::stripe_views/$::stripe_master.lef
    if {![file exists $lef]} {
        error "flow: no abstract of the stripe at $lef, which the block's layout writes"
    }
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries $corners
    }
    read_lef $lef
    foreach corner $corners {
        set view [lindex [dict get $::corner_views $corner] 0]
        set lib $::stripe_views/${::stripe_master}_$view.lib
        if {![file exists $lib]} {
            error "flow: no Liberty of the stripe at $lib, which the block's views step writes"
        }
        if {$corners eq "slow"} {
            read_liberty $lib
        } else {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_pair_stage {stage {corners slow}} {
    puts "flow: loading $stage"
    read_pair_views $corners
    read_db $::build/$stage.odb
    set_layout_timing
}

# Worst slack into and out of the stripes, setup at the slow corner and hold at the fast one
# The stripes' inputs carry their own tree's insertion delay in the hold check, and their outputs in the
# clock-to-output delay, so these paths show whether the pair's tree is balanced against the stripes.
proc report_boundary_timing {stage} {
    set stripes [get_cells $::stripe_instances]
    set inputs [get_pins -of_objects $stripes -filter "direction == input"]
    set outputs [get_pins -of_objects $stripes -filter "direction == output"]
    set report $::build/reports/$stage.boundary.txt
    set out [open $report w]
    foreach {name paths} [list "into the stripes" [list -to $inputs] "out of the stripes" [list -from $outputs]] {
        set figures {}
        foreach {delay corner label} {max slow setup min fast hold} {
            set path [lindex [find_timing_paths {*}$paths -path_delay $delay -scenes $corner -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} {
                lappend figures "$label at $corner none"
                continue
            }
            set slack [format %.3f [get_property $path slack]]
            set end [get_full_name [get_property $path endpoint]]
            lappend figures "$label at $corner $slack ns ($end)"
        }
        puts "flow: $stage $name: [join $figures {, }]"
        puts $out "$name: [join $figures {, }]"
        report_checks {*}$paths -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
        report_checks {*}$paths -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    }
    close $out
}
