# Worst setup paths by register group

source flow/sfe/setup.tcl
set stage $::env(PATHS_STAGE)
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 1.0}]
set report $::build/reports/$stage.groups.txt
if {$stage ni {place cts}} {
    puts "paths: FAIL, stage $stage has no placement estimate to read (place or cts)"
    exit 1
}
load_stage $stage
if {$stage eq "cts"} {
    set ::clock_tree_built 1
    set_layout_timing
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
estimate_parasitics -placement

# Read the functional paths, with the scan enable held low as sign-off's functional mode holds it
set_case_analysis 0 [get_ports scan_en]

# Collect each endpoint under its register's name without the bit index
puts "paths: $stage endpoints under $limit ns of setup slack"
array set worst {}
array set count {}
array set start {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set pin [get_full_name [get_property $path endpoint]]
    set group [regsub {\[[0-9]+\]\$.*$|\$_.*$} [regsub {/[A-Z_]+$} $pin ""] ""]
    set slack [get_property $path slack]
    incr count($group)
    if {![info exists worst($group)] || $slack < $worst($group)} {
        set worst($group) $slack
        set start($group) [get_full_name [get_property $path startpoint]]
    }
}

# Write the groups from the worst
set out [open $report w]
puts $out [format "%-48s %9s %6s  %s" group worst_ns count worst_startpoint]
foreach group [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    puts $out [format "%-48s %9.3f %6d  %s" $group $worst($group) $count($group) $start($group)]
}
close $out
puts "paths: [array size worst] groups written to $report"
