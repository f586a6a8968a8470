# Repair on extracted wires

# Repair timing, slew and load on extracted parasitics, then route and extract again
# A level may set the margins first. Without them the repair keeps 0.5 ns of setup, for sign-off's slow corner,
# which extracts with the maximum wire values and read 0.23 ns more on the longest reset paths, and 0.1 ns of
# hold.
if {![info exists ::eco_repair_setup_margin]} {
    set ::eco_repair_setup_margin 0.5
}
if {![info exists ::eco_repair_hold_margin]} {
    set ::eco_repair_hold_margin 0.1
}
if {![info exists ::eco_repair_failing_only]} {
    set ::eco_repair_failing_only 0
}
if {![info exists ::eco_hold_missed_only]} {
    set ::eco_hold_missed_only 0
}

# Repair failing paths alone and pad no met endpoint, where the level asks for it
set repair_args [expr {$::eco_repair_failing_only ? {-few_cells} : {}}]
set hold_args [expr {$::eco_hold_missed_only ? {-hold_missed_only} : {}}]
repair_routed_timing -setup_margin $::eco_repair_setup_margin -hold_margin $::eco_repair_hold_margin \
    -repair_args $repair_args -hold_args $hold_args \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
