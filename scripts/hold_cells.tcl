# Hold cells by the paths that they pad

source flow/sfe/setup.tcl
source flow/lib/scan_out.tcl

set database $::env(HOLD_DATABASE)
set spef $::env(HOLD_SPEF)
set table $::env(HOLD_TABLE)

# Read the layout at the fast corner, in the layout's own mode
foreach file [list $database $spef] {
    if {![file readable $file]} {
        error "hold-cells: cannot read $file"
    }
}
puts "hold-cells: reading $database"
set ::clock_tree_built 1
read_corner_libraries {fast}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "hold-cells: $database holds no placed block"
}
set_layout_timing
free_scan_outputs scan_en
free_scan_enable scan_en
read_spef $spef
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Find the cells of both hold repairs
# repair_timing -hold names its cells hold<n>, and insert_hold_delays hold_delay<n>.
set cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold(_delay)?\d+$} [$inst getName]]} {
        lappend cells [$inst getName]
    }
}
if {![llength $cells]} {
    error "hold-cells: no cell named hold<n> or hold_delay<n> in $database"
}
puts "hold-cells: [llength $cells] hold cells"

# Self-test registers: the SRAM wrappers' BIST pin registers and the controller's
proc self_test_register {name} {
    regexp {^u_mbist\.|^u_(line_buffer|response_buffer|record_fifo)\.u_\w+\.bist_} $name
}

# Class of a hold path by its endpoint, and for registers by the pin that it reaches
# A path into a flop's scan data or scan enable pin, or from scan_en, is a scan path.
proc path_class {path} {
    set pin [$path pin]
    if {[$pin is_top_level_port]} {
        return "functional: ports"
    }
    set instance [$pin instance]
    set port [get_property $pin lib_pin_name]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        return [expr {[string match *_BIST_* $port] ? "functional: SRAM BIST pins" : "functional: SRAM pins"}]
    }
    set self_test [self_test_register [get_full_name $instance]]
    if {$port in {SCD SCE} || [get_full_name [get_property $path startpoint]] eq "scan_en"} {
        return [expr {$self_test ? "scan: self-test registers" : "scan: other registers"}]
    }
    return [expr {$self_test ? "functional: self-test registers" : "functional: other"}]
}

# Classify each cell by the least hold slack among the endpoints that it serves
set channel [open $table w]
puts $channel "class\tcell\tmaster\tendpoints\tworst_endpoint\tstartpoint\tslack_ns\tcapture_minus_launch_ns"
set counts {}
set skews {}
set mixed 0
set done 0
foreach name [lsort -dictionary $cells] {
    set master [[[$block findInst $name] getMaster] getName]
    set paths [sta::find_timing_paths -through [get_pins $name/X] -path_delay min -group_path_count 100000 \
                   -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        set class untimed
        puts $channel "$class\t$name\t$master\t0\t-\t-\t-\t-"
    } else {
        set worst [lindex $paths 0]
        set class [path_class $worst]
        if {[llength [lsort -unique [lmap path $paths { path_class $path }]]] > 1} {
            incr mixed
        }
        set start [get_property $worst startpoint]
        set skew -
        if {![$start is_top_level_port] && ![[$worst pin] is_top_level_port]} {
            set skew [format %.4f [expr {-[$worst clk_skew] * 1e9}]]
            dict lappend skews $class $skew
        }
        puts $channel [join [list $class $name $master [llength $paths] [get_full_name [$worst pin]] \
            [get_full_name $start] [format %.4f [expr {[$worst slack] * 1e9}]] $skew] \t]
    }
    dict incr counts $class
    if {[incr done] % 200 == 0} {
        puts "hold-cells: $done of [llength $cells] cells traced"
    }
}
close $channel

# Count the cells of each class, with the clock skew of their worst paths between registers
foreach class [lsort [dict keys $counts]] {
    set text "[dict get $counts $class] cells"
    if {[dict exists $skews $class]} {
        set values [dict get $skews $class]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        append text ", capture clock after launch by [format %.3f $mean] ns on average"
    }
    puts "hold-cells: $class: $text"
}
puts "hold-cells: [llength $cells] cells, $mixed of them serve endpoints of more than one class, table $table"
