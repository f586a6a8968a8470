# Flow steps common to all stages

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(LAYOUT_STEPS)

# Views of the kit
# LEF comes from the flow platform's copy where it has one, as sign-off reads it: its technology LEF names
# the via rules that a written DEF refers to, and the kit's names them otherwise. Liberty comes from the
# kit, since the platform's SRAM views give the output capacitance limit in farads.
proc read_lefs {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach master $::macro_masters {
        if {[file exists $::platform/lef/$master.lef]} {
            read_lef $::platform/lef/$master.lef
        } else {
            read_lef $::kit/sg13g2_sram/lef/$master.lef
        }
    }
}

proc read_libraries {} {
    read_lefs
    read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $::macro_masters {
        read_liberty $::kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    }
}

# Liberty names of each corner, cells then SRAMs
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the slow and fast corners together, so that repairs see setup and hold where each binds
proc read_corner_libraries {corners} {
    read_lefs
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $::corner_views $corner] cells macros
        read_liberty -corner $corner $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        foreach master $::macro_masters {
            read_liberty -corner $corner $::kit/sg13g2_sram/lib/${master}_$macros.lib
        }
    }
}

# Read the constraints and the wire values of the slow corner
proc set_layout_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::layout_dont_use
}

proc load_stage {stage {corners slow}} {
    puts "flow: loading $stage"
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries $corners
    }
    read_db $::build/$stage.odb
    set_layout_timing
}

proc save_stage {stage} {
    puts "flow: saving $stage"
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Write slack figures and the worst paths of a stage
proc report_stage_timing {stage} {
    set report $::build/reports/$stage.timing.txt
    file mkdir [file dirname $report]
    set worst [sta::worst_slack -max]
    set total [sta::total_negative_slack -max]
    puts "flow: $stage setup WNS [format %.3f $worst] ns, TNS [format %.1f $total] ns"
    if {[llength [sta::scenes]] > 1} {
        puts "flow: $stage hold WNS [format %.3f [sta::worst_slack -min]] ns"
    }
    set out [open $report w]
    puts $out "stage $stage"
    puts $out "setup_wns_ns [format %.4f $worst]"
    puts $out "setup_tns_ns [format %.3f $total]"
    puts $out "failing_endpoints [sta::endpoint_violation_count max]"
    close $out
    report_checks -path_delay max -sort_by_slack -group_path_count 40 -format end -digits 3 >> $report
    report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {fanout capacitance slew} -digits 3 >> $report
    report_design_area >> $report
}
