# Delay cells for long hold needs

# Delay of each delay cell at the fast and slow corners, in ns, from the kit's Liberty at 0.1 ns input slew
# and a light load
set hold_delay_cells {
    sg13g2_dlygate4sd3_1 {0.28 0.60}
    sg13g2_dlygate4sd2_1 {0.15 0.32}
    sg13g2_dlygate4sd1_1 {0.11 0.24}
}

proc slack_ns {paths} {
    if {![llength $paths]} {
        return 1e9
    }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

# Put delay cells ahead of the cell inputs whose hold need is one delay cell or more at either corner
# The hold repair builds long delays from chains of sg13g2_buf_1, about 0.06 ns each at the fast corner and 0.12
# at the slow one, where the SRAM inputs need most. Cells are chosen from the need, largest first, so that none
# overshoots it at the corner where it binds, and each keeps the setup margin at the slow corner.
# repair_timing -hold then finishes what is left.
proc insert_hold_delays {hold_margin setup_margin} {
    set needs {}
    foreach corner {fast slow} index {0 1} {
        set shortest [tcl::mathfunc::min {*}[lmap {cell delays} $::hold_delay_cells {lindex $delays $index}]]
        foreach path [sta::find_timing_paths -path_delay min -corner [sta::find_corner $corner] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set need [expr {$hold_margin - [$path slack] * 1e9}]
            set pin [$path pin]
            if {$need < $shortest || [$pin is_top_level_port]} continue
            set name [get_full_name $pin]
            if {![dict exists $needs $name]} {
                dict set needs $name {0.0 0.0}
            }
            dict set needs $name [lreplace [dict get $needs $name] $index $index $need]
        }
    }

    set inserted 0
    set endpoints 0
    set slow [sta::find_corner slow]
    dict for {name need} $needs {
        lassign $need fast_need slow_need
        set room [expr {[slack_ns [sta::find_timing_paths -path_delay max -corner $slow -to [get_pins $name]]] - $setup_margin}]
        set cells {}
        dict for {cell delays} $::hold_delay_cells {
            lassign $delays fast_delay slow_delay
            while {($fast_need >= $fast_delay || $slow_need >= $slow_delay) && $room >= $slow_delay} {
                lappend cells $cell
                set fast_need [expr {$fast_need - $fast_delay}]
                set slow_need [expr {$slow_need - $slow_delay}]
                set room [expr {$room - $slow_delay}]
            }
        }
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -buffer_name hold_delay -net_name hold_delay_net
            incr inserted
        }
        if {[llength $cells]} {
            incr endpoints
        }
    }
    puts "hold: $inserted delay cells ahead of $endpoints of [dict size $needs] inputs that need one or more"
    return $inserted
}
