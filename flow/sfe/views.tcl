# Block views for the pair level

source flow/sfe/setup.tcl

# One corner and one mode a session
# With several corners loaded, a written view takes the slow corner's clock-to-output, which hides hold
# misses at the level above. The SDC leaves the clock ports undriven (SDC_CLOCK_DRIVERS=0), or each arc
# would count a port driver that the level above replaces with its own.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef_file $::env(VIEW_SPEF)
set view_name [lindex [dict get $corner_views $corner] 0]

# Hold scan_en and test_mode as the sign-off mode does
# The functional views carry no scan arcs. The shift views carry the chains' arcs for the pair's shift mode.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
load_stage final $corner

# Time the wires as sign-off extracts them at this corner
read_spef $spef_file

set library [expr {$mode eq "func" ? "sfe_$view_name" : "sfe_${mode}_$view_name"}]
file mkdir $build/views
write_timing_model -library_name $library -cell_name $design $build/views/$library.lib
puts "views: $build/views/$library.lib ($mode mode, [file tail $spef_file])"

# Abstract once, from the functional slow session
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    puts "views: $build/views/$design.lef"
}
