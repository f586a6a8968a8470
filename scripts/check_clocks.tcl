# Clock tree check of a routed block

source flow/sfe/setup.tcl
set_thread_count $::env(CHECK_THREADS)

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set label "$corner $mode"
set latency_limit $::env(CHECK_LATENCY_LIMIT)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set report_file $::env(CHECK_REPORT)
set failures 0

proc note {text} {
    puts "clocks: $::label: $text"
}

proc result {ok text} {
    if {$ok} {
        note "pass  $text"
    } else {
        note "FAIL  $text"
        incr ::failures
    }
}

proc ns {value} {
    return [format %.3f $value]
}

proc slew_ns {value} {
    return [format %.4f $value]
}

# Check the inputs
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
    if {![file readable $::env($name)]} {
        puts "clocks: $label: FAIL  no file $::env($name) ($name)"
        exit 1
    }
}

# Take sign-off's extraction of the corner alone
# Sign-off times its slow corner with maximum RC and its fast corner with minimum RC, 1.12 and 0.88 times
# the nominal capacitance, and its vias at the technology LEF's resistance.
source scripts/spef_corner.tcl
set spef_file $::env(CHECK_SPEF)
set fault [spef_corner_fault $spef_file $corner]
if {$fault ne ""} {
    puts "clocks: $label: FAIL  $fault"
    exit 1
}

# Read the routed block, its parasitics and the mode's constraints
note "reading $::env(CHECK_DEF) and $spef_file"
read_corner_libraries [list $corner]
read_def $::env(CHECK_DEF)
read_spef $spef_file
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
set report [open $report_file w]
puts $report "corner $corner mode $mode"
puts $report "def $::env(CHECK_DEF)"
puts $report "spef $spef_file"

# Core utilization, cells and macros without fill
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isFiller]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] eq "CORE" || [string match CORE_* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text "core [format %.0f $core_area] um2, cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2,\
    utilization [format %.1f $utilization]% (fill [format %.0f $fill_area] um2 aside)"
note $text
puts $report "utilization $text"

# Late and early arrival of a clock's rising edge at a pin, or nothing when the pin sees no rise of it
proc rise_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            return {}
        }
        if {![regexp { (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne [get_name $clock]} {
            return {}
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return $times
}

# SRAM clock pins
# The timer counts a macro's BIST clock pins as no register clocks, so every macro input that a clock reaches is taken.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
            lappend sram_pins $pin
        }
    }
}
set sram_names [lmap pin $sram_pins { get_full_name $pin }]
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $sram_names} {
        incr register_count
    }
}
note "$register_count register clock pins, [llength $sram_pins] SRAM clock pins"

# Each clock's sinks, with insertion delay and skew
set arrival [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set others [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    result [expr {$others == 0}] "$name: $others registers on the falling edge"
    set names [lmap pin $pins { get_full_name $pin }]
    foreach pin $sram_pins {
        if {[get_full_name $pin] ni $names && $name in [lmap other [get_property $pin clocks] { get_name $other }]} {
            lappend pins $pin
        }
    }
    set lost 0
    set late {}
    foreach pin $pins {
        set times [rise_arrivals $pin $clock]
        if {![llength $times]} {
            incr lost
            puts $report "no_rise $name [get_full_name $pin]"
            continue
        }
        lassign $times max min
        dict set arrival [get_full_name $pin] $max
        lappend late [list $max [get_full_name $pin]]
        puts $report "arrival $name [get_full_name $pin] [ns $min] [ns $max]"
    }
    result [expr {$lost == 0}] "$name: $lost of [llength $pins] sinks without a rising clock edge"
    if {![llength $late]} {
        result 0 "$name: no sinks"
        continue
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] earliest earliest_pin
    lassign [lindex $late end] latest latest_pin
    set over 0
    foreach entry $late {
        if {[lindex $entry 0] > $latency_limit} {
            incr over
            puts $report "latency_over $name [lindex $entry 1] [ns [lindex $entry 0]]"
        }
    }
    result [expr {$over == 0}] "$name: insertion delay [ns $earliest] to [ns $latest] ns over [llength $late] sinks,\
        limit $latency_limit, $over over (latest $latest_pin)"
    set skew [expr {$latest - $earliest}]
    result [expr {$skew <= $skew_limit}] "$name: skew [ns $skew] ns, limit $skew_limit (earliest $earliest_pin)"
}

# Clock pins of the registers that the outputs of an SRAM port reach, through buffers and inverters alone
proc reading_registers {inst port} {
    set found {}
    set drivers [get_pins -of_objects $inst -filter "direction == output && name =~ ${port}_*"]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        foreach net [get_nets -quiet -of_objects $driver] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [$load instance]
                set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
                if {[llength $clock_pins]} {
                    lappend found {*}[lmap clock_pin $clock_pins { get_full_name $clock_pin }]
                } elseif {[regexp {^sg13g2_(buf|inv)_} [get_property [get_lib_cells -of_objects $cell] name]]} {
                    lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Each SRAM clock pin against the registers that take its read data
foreach pin $sram_pins {
    set sram [get_full_name $pin]
    if {![dict exists $arrival $sram]} continue
    set readers {}
    set port [lindex [split [get_property $pin name] _] 0]
    foreach reader [reading_registers [$pin instance] $port] {
        if {[dict exists $arrival $reader] && $reader ne $sram} {
            dict set readers $reader [dict get $arrival $reader]
        }
    }
    if {![dict size $readers]} {
        note "$sram: no read registers"
        continue
    }
    set worst 0.0
    set worst_pin ""
    dict for {reader time} $readers {
        set gap [expr {$time - [dict get $arrival $sram]}]
        if {abs($gap) >= abs($worst)} {
            set worst $gap
            set worst_pin $reader
        }
    }
    puts $report "sram_skew $sram [dict size $readers] [ns $worst] $worst_pin"
    result [expr {abs($worst) <= $skew_limit}] "$sram at [ns [dict get $arrival $sram]] ns against [dict size $readers]\
        read registers: worst [ns $worst] ns at $worst_pin, limit $skew_limit"
}

# Clock path slew limit set by the constraints or the flow
set slew_limit ""
set slew_sources {}
foreach file $::env(CHECK_LIMIT_SOURCES) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]
            && [regexp {(?:^|\s)([0-9]*\.?[0-9]+)(?:\s|$)} $arguments -> value]} {
            lappend slew_sources $file
            if {$slew_limit eq "" || $value < $slew_limit} {
                set slew_limit $value
            }
        }
    }
    close $channel
}
if {$slew_limit eq ""} {
    note "no clock path slew limit in $::env(CHECK_LIMIT_SOURCES)"
} else {
    note "clock path slew limit $slew_limit ns from [lsort -unique $slew_sources]"

    # Walk each tree from its source, through buffers, inverters and gates, to the sinks
    set seen [dict create]
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend queue $source
        }
    }
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver_name [get_full_name $driver]
        if {[dict exists $seen $driver_name]} continue
        dict set seen $driver_name $driver
        set connected [$driver connected_pin_iterator]
        while {[$connected has_next]} {
            set load [$connected next]
            if {![$load is_load] || [$load is_top_level_port]} continue
            set load_name [get_full_name $load]
            if {[dict exists $seen $load_name]} continue
            dict set seen $load_name $load
            if {[get_property $load is_register_clock]} continue
            foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend queue $output
                }
            }
        }
        $connected finish
    }

    # Read the slew at every pin of the trees
    set over 0
    set worst 0.0
    set worst_pin ""
    dict for {name pin} $seen {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            incr over
            puts $report "slew_over $name [slew_ns $slew]"
        }
    }
    result [expr {$over == 0 && [dict size $seen] > 0}] "clock tree slew: worst [slew_ns $worst] ns at $worst_pin over\
        [dict size $seen] pins, limit $slew_limit, $over over"
}

# Verdict of the session
close $report
if {$failures} {
    note "FAIL ($failures failed, report $report_file)"
    exit 1
}
note "PASS (report $report_file)"
exit 0
