# Repair on extracted wires

# Repair timing, slew and load on extracted parasitics, then route and extract again
# The margins cover sign-off's slow corner, which extracts with the maximum wire values: it read 0.23 ns
# more on the longest reset paths, and up to 12% more load. A reset recovery path that the repair left at
# 0.366 ns read 0.296 ns there, so setup keeps 0.5 ns here.
repair_routed_timing -setup_margin 0.5 -hold_margin 0.1 \
    -design_args {-slew_margin 20 -cap_margin 20} \
    -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
