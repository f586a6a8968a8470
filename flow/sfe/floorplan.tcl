# Floorplan

source flow/sfe/setup.tcl
source flow/lib/scan.tcl

read_libraries
read_verilog $netlist
link_design $design
set_layout_timing
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure the synthesized area, macros included
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
puts "floorplan: synthesized area [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Keep the outline fixed at RTL freeze
# The core was sized from the frozen netlist at 54% starting utilization, three wide by two high, on the
# site width and the row height. Later netlists report their own utilization against it.
set site_width 0.48
set row_height 3.78
set core_margin_x 9.60
set core_margin_y 11.34
set core_width 1886.88
set core_height 1258.74
puts "floorplan: starting utilization [format %.1f [expr {100.0 * $cell_area / ($core_width * $core_height)}]]%"
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks
# The lower layers take the cells' pin grid, which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# Macro placement
proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Each macro has all its pins on its lower edge in R0: R0 faces them south, MX north.
proc place_macro_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at ([format %.2f $x], [format %.2f $y]) $orientation"
}

set macro_gap 20.0
set raw_channel 200.0

# Raw channel along the north edge: upper SRAMs face south, lower ones north, across the channel
set raw0 [find_macro *u_line_buffer*u_raw0*]
set raw1 [find_macro *u_line_buffer*u_raw1*]
set raw2 [find_macro *u_line_buffer*u_raw2*]
set raw3 [find_macro *u_line_buffer*u_raw3*]
lassign [macro_size $raw0] raw_width raw_height
set raw_upper_y [expr {$core_top - $raw_height}]
set raw_lower_y [expr {$raw_upper_y - $raw_channel - $raw_height}]
set response0 [find_macro *u_response_buffer*u_resp0*]
set response1 [find_macro *u_response_buffer*u_resp1*]
lassign [macro_size $response0] response_width response_height

# One channel with rows straight through both rows of SRAMs
# Clock and data nets between the peak finder and the raw channel crossed the SRAM rows through two gaps
# that did not line up, and the router took some of them round the east end of the rows, 3 mm of wire.
# The raw SRAMs now end where the response SRAMs do, so the gaps line up, and the channel is wide enough
# for rows of repeaters between the halos.
set cross_channel 80.0
set channel_left [expr {$core_left + $response_width}]
set channel_right [expr {$channel_left + $cross_channel}]
place_macro_at $raw0 [expr {$channel_left - $raw_width}] $raw_upper_y R0
place_macro_at $raw1 $channel_right $raw_upper_y R0
place_macro_at $raw2 [expr {$channel_left - $raw_width}] $raw_lower_y MX
place_macro_at $raw3 $channel_right $raw_lower_y MX

# Response SRAMs in one row below the raw channel, facing the peak finder
set response_y [expr {$raw_lower_y - $macro_gap - $response_height}]
place_macro_at $response0 $core_left $response_y R0
place_macro_at $response1 $channel_right $response_y R0

# Record FIFO above the result pins, facing north to the peak finder, with a channel below it for the
# result wires
set fifo [find_macro *u_record_fifo*u_mem*]
lassign [macro_size $fifo] fifo_width fifo_height
set fifo_channel 50.0
set fifo_center [expr {$core_left + 0.65 * $core_width}]
place_macro_at $fifo [expr {$fifo_center - $fifo_width / 2}] [expr {$core_bottom + $fifo_channel}] MX

# Keep-outs
# Rows stop 10 um short of the pin edges, close enough for the read registers, and 20 um from the sides.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
            [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
    }
}

# Pins
source flow/sfe/pins.tcl

# Scan flops
# Swap before the grid, since the swap needs no placement and the grid must see the final cells.
swap_scan_flops scan_en

# Spare cell groups
# A metal-only change needs a gate of each kind within 150 um in x plus y of every cell, and a flop within
# 300 um. The plan samples every row each 10 um and measures from the middle of a group's gates, so it
# keeps 5 um for the sampling, 12 um for half the gate row and a few um of margin off 150 um, and 25 um off
# 300 um, as the flops stand on the row above. Groups keep clear of the port registers, within 35 um of
# every signal pin, and of the read registers, 15 um off each macro's pin side.
source flow/lib/spares.tcl
set spare_plan [plan_spare_groups 130.0 275.0 2.0 15.0 [expr {$port_register_reach + 5.0}]]
insert_spare_groups $spare_plan clk scan_en [compute_reset_net *u_reset_sync.stage2*]
keep_revision_ties

# Power grid
source flow/sfe/pdn.tcl

save_stage floorplan
