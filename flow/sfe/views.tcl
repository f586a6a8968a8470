# Block views for the pair level

source flow/sfe/setup.tcl

# One corner a session
# With several corners loaded, a written view takes the slow corner's clock-to-output, which hides hold
# misses at the level above. The SDC leaves the clock ports undriven (SDC_CLOCK_DRIVERS=0), or each arc
# would count a port driver that the level above replaces with its own.
set corner $::env(VIEW_CORNER)
set view_name [lindex [dict get $corner_views $corner] 0]
set ::clock_tree_built 1
load_stage final $corner
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name sfe_$view_name -cell_name $design $build/views/${design}_$view_name.lib
puts "views: $build/views/${design}_$view_name.lib"

# Abstract once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    puts "views: $build/views/$design.lef"
}
