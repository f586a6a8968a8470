# Boundary timing of a routed block at one corner and mode

source flow/sfe/setup.tcl
set_thread_count $::env(CHECK_THREADS)

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set table_file $::env(CHECK_TABLE)

proc note {text} {
    puts "views: $::corner $::mode: $text"
}

if {$mode ni {func shift}} {
    note "FAIL  unknown mode $mode (CHECK_MODE)"
    exit 1
}

# Check the inputs
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file readable $::env($name)]} {
        note "FAIL  no file $::env($name) ($name)"
        exit 1
    }
}

# Take sign-off's extraction of the corner alone, as the views were written from it
source scripts/spef_corner.tcl
set fault [spef_corner_fault $::env(CHECK_SPEF) $corner]
if {$fault ne ""} {
    note "FAIL  $fault"
    exit 1
}

# Read the routed block and its parasitics with the views' constraints
# The views come from the mode's constraints with the clock ports undriven, so that no arc counts a driver
# that the level above replaces with its own.
note "reading $::env(CHECK_DEF) and $::env(CHECK_SPEF)"
read_corner_libraries [list $corner]
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::env(SDC_CLOCK_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Take no credit for common clock paths
# An input's budget counts from a register's clock pin, which shares part of the tree with the capturing
# register. Without the credit the worst slack of each clock is also its largest setup or hold time at the pin.
set sta_crpr_enabled 0
report_worst_slack -max -digits 3

set table [open $table_file w]
puts $table [join {corner mode kind port related transition value_ns related_slew_ns index endpoint} \t]

proc ns {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# Slew of a clock's rising edge at its port
proc clock_slew {name side} {
    set pin [lindex [get_property [get_clocks $name] sources] 0]
    return [format %.5f [get_property [get_ports [get_full_name $pin]] slew_${side}_rise]]
}

# Delay of an input's driving cell, which counts at the level above and not in the view
# The timer adds it between the input delay and the port, so it is read off the worst path's report.
proc driver_delay {port transition side} {
    sta::with_output_to_variable text [list report_checks -${transition}_from $port -path_delay $side -format full -digits 6]
    set external ""
    set at_port ""
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+input external delay} $line -> time]} {
            set external $time
        } elseif {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+(\S+)\s+\(in\)\s*$} $line -> time name] && $name eq [get_full_name $port]} {
            set at_port $time
        }
    }
    if {$external eq "" || $at_port eq ""} {
        error "no input delay and port arrival in the report of [get_full_name $port]"
    }
    return [sta::time_ui_sta [expr {$at_port - $external}]]
}

# Paths from an input, each as a dictionary of plain figures with the delay from the pin
# The figures are copied out at once, since the report of the driving cell starts a new search, which frees the
# paths found before.
proc input_paths {port transition side arguments} {
    set found {}
    foreach end [find_timing_paths -${transition}_from $port -path_delay $side {*}$arguments] {
        set endpoint [$end pin]
        set figures [dict create endpoint [get_full_name $endpoint] at_port [$endpoint is_top_level_port] \
            arrival [$end data_arrival_time] start [[[$end path] start_path] arrival] transition [$end end_transition]]
        if {![$endpoint is_top_level_port] && ![$end is_unconstrained]} {
            dict set figures role [$end check_role]
            dict set figures clock [get_name [$end target_clk]]
            dict set figures latency [$end target_clk_delay]
            dict set figures margin [$end margin]
        }
        lappend found $figures
    }
    if {[llength $found]} {
        set driver [driver_delay $port $transition $side]
        set found [lmap figures $found {
            dict set figures delay [expr {[dict get $figures arrival] - [dict get $figures start] - $driver}]
        }]
    }
    return $found
}

# Setup and hold at each input
# Each is the data delay from the pin, less the capturing clock's latency, plus the register's own setup or
# hold time, worst over the registers of each clock.
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]]]
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set count 0
foreach name $inputs {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    foreach transition {rise fall} {
        foreach side {max min} {
            set worst [dict create]
            foreach figures [input_paths $port $transition $side {-group_path_count 20 -endpoint_path_count 1}] {
                if {![dict exists $figures role]} continue
                set role [dict get $figures role]
                set delay [dict get $figures delay]
                set latency [dict get $figures latency]
                set margin [dict get $figures margin]
                if {$role in {setup recovery}} {
                    set kind setup
                    set value [expr {$delay - $latency + $margin}]
                } elseif {$role in {hold removal}} {
                    set kind hold
                    set value [expr {$latency + $margin - $delay}]
                } else {
                    set kind [string map {" " _} $role]
                    set value $delay
                }
                set key [list $kind [dict get $figures clock]]
                if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $value [dict get $figures endpoint]]
                }
            }
            set slew [get_property $port slew_${side}_$transition]
            dict for {key entry} $worst {
                lassign $key kind clock
                lassign $entry value endpoint
                puts $table [join [list $corner $mode $kind $name $clock $transition [ns $value] [clock_slew $clock $side] [format %.5f $slew] $endpoint] \t]
                incr count
            }
        }
    }
}
note "[llength $inputs] inputs, [llength $clock_ports] of them clocks, $count input arcs"

# Clock to output at each output, late and early, from the launching clock's rising edge
# The level above derates the view's clock-to-output arcs as it derates any cell, and its setup and hold arcs
# not at all. So the inputs above are timed with the derates, and the outputs without them.
unset_timing_derate
report_worst_slack -max -digits 3
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set count 0
foreach name $outputs {
    set port [get_ports $name]
    set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
    foreach transition {rise fall} {
        foreach side {max min} {
            set worst [dict create]
            foreach end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
                set start [[$end path] start_path]
                if {[[$start pin] is_top_level_port]} continue
                if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$start tag] -> clock edge]} continue
                set kind [expr {$side eq "max" ? "output_late" : "output_early"}]
                if {$edge ne "^"} {
                    set kind "${kind}_falling_clock"
                }
                set launch [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
                set key [list $kind $clock]
                if {![dict exists $worst $key] || ($side eq "max" ? $launch > [dict get $worst $key] : $launch < [dict get $worst $key])} {
                    dict set worst $key $launch
                }
            }
            dict for {key launch} $worst {
                lassign $key kind clock
                puts $table [join [list $corner $mode $kind $name $clock $transition [ns $launch] [clock_slew $clock $side] $load -] \t]
                incr count
            }
        }
    }
}
note "[llength $outputs] outputs, $count output arcs"

# Paths from inputs straight to outputs, late and early, from the input pin
# Untimed paths count too, since a false path of the constraints may leave one without a check. The timer
# lists an untimed path only where it finds no timed one, so each output that an input reaches is asked alone.
set count 0
foreach name $inputs {
    if {$name in $clock_ports} continue
    set port [get_ports $name]
    foreach transition {rise fall} {
        set reached {}
        foreach side {max min} {
            foreach figures [input_paths $port $transition $side [list -to [all_outputs] -unconstrained -group_path_count 1000 -endpoint_path_count 1]] {
                lappend reached [dict get $figures endpoint]
            }
        }
        foreach side {max min} {
            set worst [dict create]
            foreach output [lsort -unique $reached] {
                foreach figures [input_paths $port $transition $side [list -to [get_ports $output] -unconstrained]] {
                    set output_transition [expr {[dict get $figures transition] in {rise ^} ? "rise" : "fall"}]
                    set delay [dict get $figures delay]
                    set key [list $output $output_transition]
                    if {![dict exists $worst $key] || ($side eq "max" ? $delay > [dict get $worst $key] : $delay < [dict get $worst $key])} {
                        dict set worst $key $delay
                    }
                }
            }
            set kind [expr {$side eq "max" ? "through_late" : "through_early"}]
            set slew [format %.5f [get_property $port slew_${side}_$transition]]
            dict for {key delay} $worst {
                lassign $key output output_transition
                set load [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $output] max]]]
                puts $table [join [list $corner $mode $kind $output $name $output_transition [ns $delay] $slew $load -] \t]
                incr count
            }
        }
    }
}
note "$count arcs from inputs to outputs"
close $table
note "measured arcs in $table_file"
exit 0
