# Synthesis with gatesyn

# Command line: top, output folder, constraints, thread count, RTL files in order
lassign $argv top out sdc threads
set files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "synthesis: $top from [llength $files] files into $out"

set_thread_count $threads

# Libraries
# The first Liberty file sets the units, so the cells come before the macros.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells kept for later steps
# Scan flops come in at the floorplan, clock gates only where the RTL places them, delay cells with hold
# repair. Latches, three-state drivers, the antenna diode and the hold cell have no use in this logic.
set_dont_use {sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
    sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_dfrbp_2}

# Register policy
# Registers keep their names, their polarity and their twins, so that the equivalence and RTL checks pair
# them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top $files
read_sdc -read_dir /opt/signoff $sdc

# Synthesis
synthesize -stages $out/stages
report_results
puts "synthesis: worst slack [format %.3f [worst_slack]] ns, total negative slack [format %.1f [total_negative_slack]] ns, ideal clocks"
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate > $out/synth_estimate.txt
report_self_check > $out/synth_self_check.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v
