# Scan insertion by database edits

set scan_masters {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $term connect $net
    }
    return $net
}

# Replace each flip-flop by its scan twin, with the scan enable on scan_en
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $::scan_masters $old_master]} {
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                lappend connections [[$term getMTerm] getName] [$term getNet]
            }
        }
        $inst rename "${name}_unscanned"
        set scan [odb::dbInst_create $block [$db findMaster [dict get $::scan_masters $old_master]] $name]
        odb::dbInst_destroy $inst
        foreach {pin net} $connections {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flip-flops swapped for scan flip-flops"
    return $count
}

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {term} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set term [$driver findITerm CLK]
        if {$term eq "NULL"} {
            set term [$driver findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    return [$inst getLocation]
}

# Scan flops of one clock, as units that a chain keeps together: a synchronizer's stages stay in order, so
# that its first stage feeds only its second, and no chain ends on a first stage
proc scan_units {clock first_stage_pattern} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq $clock} {
            dict set flops [$inst getName] $inst
        }
    }
    set units {}
    set taken {}
    dict for {name inst} $flops {
        if {![string match $first_stage_pattern $name]} {
            continue
        }
        set prefix [string range $name 0 [expr {[string first [string trim $first_stage_pattern *] $name] - 1}]]
        set unit [list $inst]
        set stage $inst
        while {1} {
            set next ""
            foreach pin [[output_net $stage Q] getITerms] {
                set reader [$pin getInst]
                set reader_name [$reader getName]
                if {[[$pin getMTerm] getName] eq "D" && [dict exists $flops $reader_name]
                    && [string equal -length [string length $prefix] $prefix $reader_name]} {
                    set next $reader
                }
            }
            if {$next eq "" || [lsearch -exact $unit $next] >= 0} {
                break
            }
            lappend unit $next
            set stage $next
        }
        if {[llength $unit] < 2} {
            error "scan: first stage $name has no second stage"
        }
        foreach member $unit {
            dict set taken [$member getName] 1
        }
        lappend units $unit
    }
    dict for {name inst} $flops {
        if {![dict exists $taken $name]} {
            lappend units [list $inst]
        }
    }
    puts "scan: [dict size $flops] flops on $clock in [llength $units] units, [dict size $taken] in synchronizers"
    return $units
}

# Order units in columns of equal size, each up its west half and down its east half, so that
# every chain starts and ends near the south edge
proc order_chains {units count} {
    set placed [lmap unit $units { list {*}[location [lindex $unit 0]] $unit }]
    set placed [lsort -integer -index 0 $placed]
    set size [expr {int(ceil(double([llength $placed]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $placed [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
        set order {}
        foreach entry [concat $up $down] {
            lappend order {*}[lindex $entry 2]
        }
        lappend chains $order
    }
    return $chains
}

# Wire one chain from its scan input to its scan output
proc stitch_chain {flops input output} {
    set block [ord::get_db_block]
    set previous [port_net $input]
    foreach flop $flops {
        set term [$flop findITerm SCD]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $previous
        set previous [output_net $flop Q]
    }
    # Buffer a last flop that also drives a port, so that no net carries two ports
    if {[llength [$previous getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "[string map {[ _ ] {}} $output]_buffer"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "[string map {[ _ ] {}} $output]_net"]
        [$buffer findITerm X] connect $previous
    }
    set port [$block findBTerm $output]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    # Remove the tie cell that held the output low
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach pin [$tied getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tied
        }
    }
    puts "scan: chain $input -> $output with [llength $flops] flops"
}
