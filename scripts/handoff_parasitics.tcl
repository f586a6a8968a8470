# Hand-off parasitics

source flow/sfe/setup.tcl
set_thread_count $::env(HANDOFF_THREADS)
set out $::env(HANDOFF_DIR)

# Load the final layout
read_lefs
read_def $build/final.def
puts "handoff: read $build/final.def"

# Extract with the nominal rules and keep the couplings
# This is OpenROAD's extraction, as sign-off runs it, with the cut resistances of the technology LEF. The
# router's extraction of the same layout read a median 7.7% more capacitance per net, from the metal of its
# vias and patches, and kept the 2 ohm vias that the flow's wire values leave in the database.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $out/${design}_typ_nominal.spef
puts "handoff: wrote $out/${design}_typ_nominal.spef from [file normalize $rules]"
