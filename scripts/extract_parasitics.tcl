# Sign-off's extraction of a final layout

source $::env(EXTRACT_SETUP)
set_thread_count $::env(EXTRACT_THREADS)

# Load the final layout, with the stripe's abstract at the pair
read_lefs
if {[info exists stripe_master]} {
    read_lef $stripe_views/$stripe_master.lef
}
read_def $::env(EXTRACT_DEF)
puts "parasitics: read $::env(EXTRACT_DEF)"

# Extract with the nominal rules and keep the couplings
# This is OpenROAD's extraction as sign-off runs it, on the DEF with the technology LEF's cut resistances
# (20 ohm a via). The router's extraction of the same layout (final.spef) keeps the database's 2 ohm vias and
# reads a median 7.7% more capacitance per net, from the metal of its vias and patches.
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
puts "parasitics: wrote $::env(EXTRACT_SPEF) from [file normalize $rules]"
