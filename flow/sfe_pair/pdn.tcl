# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the boundary rows
# TopMetal1 straps repeat so that one pair falls in the middle of each side column and the rest cross the
# south band. TopMetal2 straps run east to west over both stripes and the band.
set top1_width 4.0
set top1_count [expr {round(($side_width + 2 * $stripe_width) / 60.0)}]
set top1_pitch [expr {round(100 * ($side_width + 2 * $stripe_width) / $top1_count) / 100.0}]
set top1_offset [expr {($side_width - 3 * $top1_width) / 2}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_width -pitch $top1_pitch -offset $top1_offset

# TopMetal2 straps are wider than 5 um and run side by side far over 50 um, so the kit asks 5 um between them.
set top2_width 10.0
set top2_spacing 5.0
set top2_pitch 60.0
set top2_offset [expr {($south_height - 2 * $top2_width - $top2_spacing) / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -spacing $top2_spacing -pitch $top2_pitch \
    -offset $top2_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Stripes
# Their TopMetal1 straps are their supply pins, which the TopMetal2 straps take by vias alone.
define_pdn_grid -name stripes -macro -cells [list "^$stripe_master\$"]
add_pdn_connect -grid stripes -layers {TopMetal1 TopMetal2}

pdngen

# Feed the supplies at both ends of each TopMetal2 strap
set feed_length 10.0
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set die_right [expr {round($die_width * $dbu)}]
set feed [expr {round($feed_length * $dbu)}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $top2} {
                continue
            }
            foreach {left right} [list 0 $feed [expr {$die_right - $feed}] $die_right] {
                if {[$box xMin] <= $left && [$box xMax] >= $right} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $top2 $left [$box yMin] $right [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    puts "pdn: $name fed at $feeds TopMetal2 strap ends"
}
