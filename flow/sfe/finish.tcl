# Final database, netlist, constraints and parasitics

source flow/sfe/setup.tcl

set ::clock_tree_built 1
load_stage eco {slow fast}

# Save the layout before extraction
# Extraction drops the router's patches from the database, so the final DEF and ODB are written first.
save_stage final
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final_power.v
write_sdc $build/final.sdc

# Leave the enable to scan output paths to shift mode, after the constraints are written
source flow/lib/scan_out.tcl
free_scan_outputs scan_en
free_scan_enable scan_en

# Extract and time the routed layout
extract_for_timing
write_spef $build/final.spef
report_stage_timing final
source flow/lib/read_registers.tcl
source flow/lib/bist_registers.tcl
report_bist_paths final
report_clock_latency -digits 3 >> $build/reports/final.timing.txt
report_clock_skew -digits 3 >> $build/reports/final.timing.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end -digits 3 >> $build/reports/final.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/final.timing.txt
