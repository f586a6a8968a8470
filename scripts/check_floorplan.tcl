# Floorplan check of a placed block

# Read the placed DEF named by CHECK_DEF
source flow/sfe/setup.tcl
read_lefs
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [um [expr {$core_x1 - $core_x0}]]
set core_height [um [expr {$core_y1 - $core_y0}]]

# Outline: three wide by two high
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect) < 0.01 * $aspect}] \
    "core [format %.2f $core_width] x [format %.2f $core_height] um, ratio [format %.3f $ratio] against $aspect"

# Utilization: cells and macros over the core, from the target up to scan and repair
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
# Allow the layout 12 points over the netlist's own starting utilization
# The outline is fixed, so the starting utilization follows the RTL; the floorplan stage logs it.
set start_utilization ""
set log [open $::env(CHECK_FLOORPLAN_LOG)]
foreach line [split [read $log] "\n"] {
    if {[regexp {^floorplan: starting utilization ([0-9.]+)%$} $line -> percent]} {
        set start_utilization [expr {$percent / 100.0}]
    }
}
close $log
if {$start_utilization eq ""} {
    error "check: no starting utilization in $::env(CHECK_FLOORPLAN_LOG)"
}
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set ceiling [expr {max($utilization, $start_utilization) + 0.12}]
result [expr {$used >= $utilization && $used <= $ceiling}] \
    "utilization [format %.1f [expr {100 * $used}]]% of the core, target [format %.0f [expr {100 * $utilization}]]% to [format %.1f [expr {100 * $ceiling}]]% (starting [format %.1f [expr {100 * $start_utilization}]]%)"
result [expr {[llength $macros] == 7}] "[llength $macros] macros"

# Keep-outs: a blockage around each macro, and no cell inside it
set keepouts [lmap blockage [$block getBlockages] { box_of [$blockage getBBox] }]
set intruders 0
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set wanted [list [expr {$x0 - round($halo_x * $dbu)}] [expr {$y0 - round($halo_y * $dbu)}] \
        [expr {$x1 + round($halo_x * $dbu)}] [expr {$y1 + round($halo_y * $dbu)}]]
    result [expr {[lsearch -exact $keepouts $wanted] >= 0}] "keep-out of $halo_x x $halo_y um around [$inst getName]"
    foreach cell $cells {
        if {[overlaps [box_of [$cell getBBox]] $wanted]} {
            incr intruders
        }
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [box_of [$other getBBox]] [box_of [$inst getBBox]]]} {
            result 0 "[$inst getName] overlaps [$other getName]"
        }
    }
    result [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "[$inst getName] inside the core"
}
result [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# Macro orientation: the pin edge faces a strip of logic, not the outline or another macro
# All pins lie on the lower edge of R0, which MX and R180 turn north.
set strip_depth [expr {round(($halo_y + 30.0) * $dbu)}]
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set orientation [$inst getOrient]
    if {$orientation in {R0 MY}} {
        set strip [list $x0 [expr {$y0 - $strip_depth}] $x1 $y0]
        set side south
    } elseif {$orientation in {MX R180}} {
        set strip [list $x0 $y1 $x1 [expr {$y1 + $strip_depth}]]
        set side north
    } else {
        result 0 "[$inst getName] turned $orientation, its pins on a side edge"
        continue
    }
    lassign $strip sx0 sy0 sx1 sy1
    set inside [expr {$sy0 >= $core_y0 && $sy1 <= $core_y1}]
    set blocked [llength [lmap other $macros { expr {$other ne $inst && [overlaps [box_of [$other getBBox]] $strip] ? 1 : [continue]} }]]
    set logic 0
    foreach cell $cells {
        if {[overlaps [box_of [$cell getBBox]] $strip]} {
            incr logic
        }
    }
    result [expr {$inside && !$blocked && $logic >= 20}] \
        "[$inst getName] $orientation: pins face $side onto $logic cells"
}

# Pin sides, order and offsets
proc pin_box {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        return {}
    }
    foreach pin [$port getBPins] {
        return [box_of [$pin getBBox]]
    }
    return {}
}

proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    lassign $::die dx0 dy0 dx1 dy1
    if {$y0 == $dy0} {
        return south
    } elseif {$x0 == $dx0} {
        return west
    } elseif {$x1 == $dx1} {
        return east
    } elseif {$y1 == $dy1} {
        return north
    }
    return inside
}

proc bus {name} {
    set bits {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$port getName] -> base bit] && $base eq $name} {
            lappend bits [list $bit [$port getName]]
        } elseif {[$port getName] eq $name} {
            return [list $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $bits] { lindex $entry 1 }]
}

set south_order {pix_tdata pix_tvalid pix_tuser pix_tlast spot_tdata spot_tvalid spot_tlast spot_tready
    res_tdata res_tvalid res_tlast res_tready clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in scan_out}
set pairs {halo_w_in_data halo_e_out_data halo_w_in_valid halo_e_out_valid halo_w_in_start halo_e_out_start
    halo_w_out_data halo_e_in_data halo_w_out_valid halo_e_in_valid halo_w_out_start halo_e_in_start
    ring_in_data ring_out_data ring_in_valid ring_out_valid ring_in_sop ring_out_sop}

set wrong 0
set last_x -1
set unordered 0
foreach name $south_order {
    foreach bit [bus $name] {
        set box [pin_box $bit]
        if {![llength $box] || [edge_of $box] ne "south"} {
            incr wrong
            continue
        }
        if {[lindex $box 0] <= $last_x} {
            incr unordered
        }
        set last_x [lindex $box 0]
    }
}
result [expr {$wrong == 0}] "$wrong south-edge ports missing or off the south edge"
result [expr {$unordered == 0}] "$unordered south-edge ports out of order"

set wrong 0
set unmatched 0
set high 0
set blocked 0
set last_y -1
set unordered 0
foreach {west east} $pairs {
    foreach west_bit [bus $west] east_bit [bus $east] {
        set west_box [pin_box $west_bit]
        set east_box [pin_box $east_bit]
        if {![llength $west_box] || ![llength $east_box] || [edge_of $west_box] ne "west" || [edge_of $east_box] ne "east"} {
            incr wrong
            continue
        }
        set y [expr {([lindex $west_box 1] + [lindex $west_box 3]) / 2}]
        if {$y != ([lindex $east_box 1] + [lindex $east_box 3]) / 2} {
            incr unmatched
        }
        if {$y > ($die_y0 + $die_y1) / 2} {
            incr high
        }
        if {$y <= $last_y} {
            incr unordered
        }
        set last_y $y
        foreach inst $macros {
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            if {$y >= $y0 && $y <= $y1 && ($x0 <= $core_x0 || $x1 >= $core_x1)} {
                incr blocked
            }
        }
    }
}
result [expr {$wrong == 0}] "$wrong halo and ring ports missing or off their east or west edge"
result [expr {$unmatched == 0}] "$unmatched east and west partners at different heights"
result [expr {$high == 0}] "$high east and west pins above the southern half"
result [expr {$unordered == 0}] "$unordered west-edge ports out of order"
result [expr {$blocked == 0}] "$blocked east and west pins beside a macro"
set signal_ports [llength [lmap port [$block getBTerms] { expr {[$port getSigType] eq "SIGNAL" ? $port : [continue]} }]]
result [expr {$signal_ports == 127 + 2 * 86}] "$signal_ports signal ports"

# Port registers: each halo, ring and stream port reaches its own register next to its pin
# res_tready is left out, since it steers the result register's enable and reaches no register alone, and
# spot_tdata[29], which is never read.
source flow/lib/ports.tcl
set found [dict create]
foreach {port register} [port_registers] {
    dict set found [$port getName] $register
}
set missing 0
set far 0
set farthest 0.0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(halo_|ring_in_|ring_out_|pix_|spot_|res_)} $name] || $name in {res_tready spot_tdata[29]}} {
        continue
    }
    if {![dict exists $found $name]} {
        incr missing
        puts "check: $name reaches no register through buffers alone"
        continue
    }
    set box [[dict get $found $name] getBBox]
    lassign [pin_center $port] pin_x pin_y
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $port_register_reach} {
        incr far
        puts "check: [[dict get $found $name] getName] [format %.1f $distance] um from $name"
    }
}
result [expr {$missing == 0}] "$missing halo, ring and stream ports without a port register"
result [expr {$far == 0}] "$far port registers over $port_register_reach um from their pins, farthest [format %.1f $farthest] um"

# Layers: pins and grid within Metal1 to TopMetal1
lassign [split $routing_layers -] lowest highest
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $highest] getRoutingLevel]
set above 0
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
result [expr {$highest eq "TopMetal1" && $lowest eq "Metal1"}] "routing layers $routing_layers"
result [expr {$above == 0}] "$above pin and grid shapes above $highest"
set supply_pins [llength [lmap port [$block getBTerms] { expr {[$port getSigType] in {POWER GROUND} ? $port : [continue]} }]]
result [expr {$supply_pins == 2}] "$supply_pins supply ports"

# Supplies: every supply pin on a net, each net in one piece, each SRAM supply pin under a via
set floating 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr floating
            puts "check: [$inst getName]/[[$term getMTerm] getName] on no net"
        }
    }
}
result [expr {$floating == 0}] "$floating supply pins on no net"
foreach net {VDD VSS} {
    set whole [expr {![catch {check_power_grid -net $net} answer] && $answer == 1}]
    result $whole "$net grid in one piece"
}
set vias {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend vias [list [$net getName] [box_of $box]]
            }
        }
    }
}
foreach inst $macros {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [expr {[$term getNet] eq "NULL" ? "" : [[$term getNet] getName]}]
        set pin [box_of [$term getBBox]]
        set reached 0
        foreach via $vias {
            if {[lindex $via 0] eq $net && [overlaps [lindex $via 1] $pin]} {
                incr reached
            }
        }
        result [expr {$reached > 0}] "[$inst getName]/[[$term getMTerm] getName] on $net under $reached Metal4 vias"
    }
}

# Scan chains: walk each from its scan input to its scan output, through buffers, delay cells, inverter pairs
# and, on a laid-out block, the AND gate with the scan enable ahead of each scan output
proc scan_loads {net {inverted 0}} {
    set flops {}
    set ports {}
    if {!$inverted} {
        set ports [lmap port [$net getBTerms] { $port getName }]
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SCD" && !$inverted} {
            lappend flops $inst
        } elseif {[$pin isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            lassign [scan_loads $output [expr {$inverted ^ ($kind eq "inv")}]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        } elseif {[[$pin getMTerm] getName] eq "A" && [string match sg13g2_and2_* $master]
                  && [string match {scan_out_*_gate} [$inst getName]]} {
            lassign [scan_loads [[$inst findITerm X] getNet] $inverted] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
        }
    }
    return [list $flops $ports]
}

proc clock_port {inst} {
    set term [$inst findITerm CLK]
    for {set depth 0} {$depth < 16 && $term ne "NULL"} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set term NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
                set term [$driver findITerm CLK]
                if {$term eq "NULL"} {
                    set term [$driver findITerm A]
                }
            }
        }
    }
    return ""
}

set scan_flops [llength [lmap inst $cells { expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]} }]]
set wanted_chains 0
foreach {clock count} $scan_chains {
    incr wanted_chains $count
}
set stitched 0
set chained 0
set chain 0
foreach {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index; incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set clocks {}
        set last ""
        set ends_at_port 0
        while {$net ne "NULL" && $length <= $scan_flops} {
            lassign [scan_loads $net] next ports
            if {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} {
                set ends_at_port 1
            }
            if {[llength $next] != 1} {
                break
            }
            set last [lindex $next 0]
            incr length
            dict set clocks [clock_port $last] 1
            set net [[$last findITerm Q] getNet]
        }
        set first_stage_end [expr {$last ne "" && [string match $scan_first_stage [$last getName]]}]
        set ok [expr {$length > 0 && $ends_at_port && [dict keys $clocks] eq [list $clock] && !$first_stage_end}]
        result $ok "chain $chain: $length flops on [dict keys $clocks], from scan_in\[$chain\] to scan_out\[$chain\]"
        if {$ok} {
            incr stitched
            incr chained $length
        }
    }
}
result [expr {$stitched == $wanted_chains}] "$stitched of $wanted_chains scan chains stitched"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on chains"

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks passed"
