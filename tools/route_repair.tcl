# Repair on extracted wires

# Repair timing, slew and load on extracted parasitics, then route and extract again
# The margins cover sign-off's slow corner, which extracts with the maximum wire values: it read 0.23 ns
# more on the longest reset paths, and up to 12% more load.
repair_routed_timing -setup_margin 0.35 -hold_margin 0.1 \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
