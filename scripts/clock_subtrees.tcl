# Clock insertion delay by subtree

source flow/sfe/setup.tcl
source flow/lib/clock_tree.tcl
set database $::env(SUBTREE_DATABASE)
set report_file $::env(SUBTREE_REPORT)

# Read the database, with extracted wires where a SPEF is given and placement estimates otherwise
puts "subtrees: reading $database"
read_libraries
read_db $database
set ::clock_tree_built 1
set_layout_timing
if {[info exists ::env(SUBTREE_SPEF)] && $::env(SUBTREE_SPEF) ne ""} {
    puts "subtrees: wires from $::env(SUBTREE_SPEF)"
    read_spef $::env(SUBTREE_SPEF)
} else {
    puts "subtrees: wires estimated from placement"
    estimate_parasitics -placement
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Late arrival of the rising edge at a clock pin
proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Subtree of each sink: the clock gate cell that drives it through buffers, or the clock's free tree
# The free tree is told apart above and below the response row by the buffer that crosses it.
proc subtree_of {pin} {
    set net [get_nets -of_objects $pin]
    set levels 0
    set side below
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return [list "free [get_full_name $net] $side" $levels]
        }
        set cell [get_cells -of_objects $driver]
        if {[string match clkcross* [get_full_name $cell]]} {
            set side above
        }
        if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GATE"]]} {
            return [list "gate [get_full_name $cell]" $levels]
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            return [list "cell [get_full_name $cell]" $levels]
        }
        incr levels
        set net [get_nets -of_objects $inputs]
    }
}

# Collect each compute clock sink, registers and SRAM pins alike
# The timer counts a macro's BIST clock pins as no register clocks, so every macro input that the clock reaches is added.
set clock [get_clocks clk]
set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set sink_names [lmap pin $sinks { get_full_name $pin }]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_full_name $pin] ni $sink_names && [get_name $clock] in [lmap other [get_property $pin clocks] { get_name $other }]} {
            lappend sinks $pin
        }
    }
}
set missing 0
array set count {}
array set earliest {}
array set latest {}
array set total {}
array set depth {}
foreach pin $sinks {
    set time [late_arrival $pin]
    if {$time eq ""} {
        incr missing
        continue
    }
    lassign [subtree_of $pin] subtree levels
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set subtree "sram [get_full_name $pin] ([lrange $subtree 1 end])"
    }
    incr count($subtree)
    set total($subtree) [expr {[info exists total($subtree)] ? $total($subtree) + $time : $time}]
    if {![info exists earliest($subtree)] || $time < $earliest($subtree)} {
        set earliest($subtree) $time
    }
    if {![info exists latest($subtree)] || $time > $latest($subtree)} {
        set latest($subtree) $time
    }
    lappend depth($subtree) $levels
}
if {$missing} {
    puts "subtrees: FAIL, $missing clk sinks without a rising edge"
    exit 1
}

# Arrival at a gate's clock input and output, which tells delay ahead of the gate from delay below it
proc gate_arrivals {subtree} {
    if {[lindex $subtree 0] ne "gate"} {
        return {- -}
    }
    set cell [get_cells [lindex $subtree 1]]
    return [lmap pin {CLK GCLK} {
        set time [late_arrival [get_pins -of_objects $cell -filter "lib_pin_name == $pin"]]
        if {$time eq ""} {
            set time -
        } else {
            format %.3f $time
        }
    }]
}

# Write the subtrees from the earliest
set out [open $report_file w]
puts $out [format "%-72s %6s %7s %7s %7s %7s %7s %7s %s" subtree sinks first mean last spread gate_in gate_out \
    buffer_levels]
set all_first 1e9
set all_last -1e9
foreach subtree [lsort -command {apply {{a b} {expr {$::earliest($a) < $::earliest($b) ? -1 : 1}}}} [array names count]] {
    set levels [lsort -unique -integer $depth($subtree)]
    puts $out [format "%-72s %6d %7.3f %7.3f %7.3f %7.3f %7s %7s %s" $subtree $count($subtree) $earliest($subtree) \
        [expr {$total($subtree) / $count($subtree)}] $latest($subtree) [expr {$latest($subtree) - $earliest($subtree)}] \
        {*}[gate_arrivals $subtree] [join $levels ,]]
    set all_first [expr {min($all_first, $earliest($subtree))}]
    set all_last [expr {max($all_last, $latest($subtree))}]
}
close $out
puts [format "subtrees: clk %d sinks in %d subtrees, insertion %.3f to %.3f ns, skew %.3f ns, written to %s" \
    [llength $sinks] [array size count] $all_first $all_last [expr {$all_last - $all_first}] $report_file]
