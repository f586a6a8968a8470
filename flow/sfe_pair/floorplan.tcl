# Pair floorplan

source flow/sfe_pair/setup.tcl

read_pair_views
read_verilog $netlist
link_design $design
set_layout_timing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Stripe size from its abstract
set master [[ord::get_db] findMaster $stripe_master]
set stripe_width [expr {double([$master getWidth]) / $dbu}]
set stripe_height [expr {double([$master getHeight]) / $dbu}]
puts "floorplan: stripe abstract [format %.2f $stripe_width] x [format %.2f $stripe_height] um"

# Size the outline around both stripes, abutted east to west
# Rows remain only in a column at the west and east edges and a band along the south edge, which hold the
# boundary registers next to the pins.
set site_width 0.48
set row_height 3.78
set core_margin_x 9.60
set core_margin_y 11.34
set side_width [expr {64 * $site_width}]
set south_height [expr {9 * $row_height}]
set stripe_x [expr {$core_margin_x + $side_width}]
set stripe_y [expr {$core_margin_y + $south_height}]
set core_right [expr {$stripe_x + 2 * $stripe_width + $side_width}]
set core_top [expr {$stripe_y + $stripe_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, west and east columns [format %.2f $side_width] um, south band [format %.2f $south_height] um"
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# Tracks
# The lower layers take the cells' pin grid, which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Stripes, abutted, so that the east halo and ring pins of the west stripe meet the west pins of the east one
set index 0
foreach name $stripe_instances {
    set x [expr {$stripe_x + $index * $stripe_width}]
    place_macro -macro_name $name -location [list $x $stripe_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $name at ([format %.2f $x], [format %.2f $stripe_y]) R0"
    incr index
}

# Remove the rows under the stripes and the row along their south edge, which would share its rail with the
# stripes' edge, and stop the side rows short of them
cut_rows -halo_width_x 0.96 -halo_width_y 0.42
set rows_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_area [expr {$rows_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} {
        set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
}
puts "floorplan: rows [format %.0f $rows_area] um2 for [format %.0f $cell_area] um2 of cells, [format %.1f [expr {100 * $cell_area / $rows_area}]]%"

# Pins
source flow/sfe_pair/pins.tcl

# Power grid
source flow/sfe_pair/pdn.tcl

save_stage floorplan
