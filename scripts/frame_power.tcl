# Power of the block over a window of the workload

# The stand-alone timer takes its thread count from the command line
proc set_thread_count {count} {}
source flow/sfe/setup.tcl

set window $::env(POWER_WINDOW)
set saif $::env(POWER_SAIF)
set report_file $::env(POWER_REPORT)
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
set label [expr {[info exists ::env(POWER_LABEL)] ? $::env(POWER_LABEL) : "frame-power"}]

proc note {text} {
    puts "$::label: $::window: $text"
}

proc stop {text} {
    note "FAIL  $text"
    exit 1
}

# Check the inputs
foreach name {POWER_NETLIST POWER_SPEF POWER_SAIF} {
    if {![file readable $::env($name)]} {
        stop "no file $::env($name) ($name)"
    }
}

# Read each net's time at 1 and toggle count from the activity file
set stream [open $saif]
set text [read $stream]
close $stream
if {![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)} $text -> scale unit]
    || ![regexp {\(DURATION\s+([0-9.eE+]+)\s*\)} $text -> duration]} {
    stop "$saif has no TIMESCALE or DURATION"
}
set tick_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} [string tolower $unit]]}]
set length_ns [expr {$duration * $tick_ns}]
if {$length_ns <= 0} {
    stop "$saif covers no time"
}
set activity [dict create]
set unknown 0
foreach {-> name high unknown_time count} [regexp -all -inline -line \
    {^\((\S+)\s+\(T0\s+\d+\)\s*\(T1\s+(\d+)\)\s*\(TX\s+(\d+)\)\s*\(TC\s+(\d+)\)} $text] {
    dict set activity [string map {\\ {}} $name] [list [expr {$count / $length_ns}] [expr {double($high) / $duration}]]
    if {$unknown_time > 0} {
        incr unknown
    }
}
unset text
if {[dict size $activity] == 0} {
    stop "$saif lists no net"
}
note "[dict size $activity] nets over [format %.1f $length_ns] ns in $saif, $unknown of them unknown for a while"

# Read the corner's cells and SRAMs, typical unless POWER_CORNER names another, the netlist and its parasitics
if {![dict exists $corner_views $corner]} {
    stop "no corner $corner"
}
lassign [dict get $corner_views $corner] cell_view macro_view
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_view.lib
}
read_verilog $::env(POWER_NETLIST)
link_design $design
read_spef $::env(POWER_SPEF)

# Read the functional constraints against the built trees
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}

# Give every pin of a net the net's activity
# The simulator writes nets and no cell pins, and the timer takes a file's activity only on pins, so the
# activity is set here pin by pin. A pin without it keeps the timer's default, which would pass for a
# measurement, so the annotated share is checked.
set pins 0
set annotated 0
set toggles 0.0
set unread [dict size $activity]
foreach net [get_nets *] {
    set net_pins [get_pins -quiet -of_objects $net]
    incr pins [llength $net_pins]
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name] || [llength $net_pins] == 0} {
        continue
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $net_pins -density $density -duty $duty
    incr annotated [llength $net_pins]
    incr unread -1
    set toggles [expr {$toggles + $density}]
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
note "$annotated of $pins pins annotated ([format %.1f $share]%), $unread nets of the file not in the netlist"
if {$share < $::env(POWER_MIN_ANNOTATED_PCT)} {
    stop "only [format %.1f $share]% of the pins annotated, $::env(POWER_MIN_ANNOTATED_PCT)% wanted"
}
if {$toggles <= 0.0} {
    stop "no net toggles in the window"
}

# Report the power of the window, and of each macro
report_power -digits 4 > $report_file
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -digits 4 >> $report_file
set totals [sta::design_power [sta::cmd_scene]]
lassign $totals internal switching leakage total
if {$total <= 0.0} {
    stop "no power reported"
}

# Split the total by group from the report, which must hold every group
set stream [open $report_file]
set text [read $stream]
close $stream
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> value]} {
        stop "the report has no $group line"
    }
    dict set groups $group [expr {$value * 1e3}]
}
note [format "%s corner: macros %.2f mW, clock %.2f mW, logic %.2f mW (sequential %.2f, combinational %.2f)" $corner \
    [dict get $groups Macro] [dict get $groups Clock] [expr {[dict get $groups Sequential] + [dict get $groups Combinational]}] \
    [dict get $groups Sequential] [dict get $groups Combinational]]
note [format "PASS  %.2f mW (internal %.2f, switching %.2f, leakage %.4f) over %.1f ns, report %s" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    $length_ns $report_file]
