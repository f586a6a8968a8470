# Hand-off netlists

source flow/sfe/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

# Load the final database
read_lefs
read_db $build/final.odb
puts "handoff: read $build/final.odb"

# Write the netlists without fill cells
# The two netlists differ only in their supply connections, so the one for timing and the one for LVS hold
# the same instances.
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fill_cells $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_power.v
puts "handoff: wrote $out/$design.v and $out/${design}_power.v"
