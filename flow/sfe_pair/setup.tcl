# Pair settings

set design sfe_pair
set build $::env(FLOW_BUILD)
set netlist $build/synth.v
set sdc_file constraints/sfe_pair.sdc

# The memories lie inside the stripes, so the pair reads no macro of the kit
set macro_masters {}

# Views of the hardened stripe
set stripe_master sfe
set stripe_instances {u_stripe0 u_stripe1}
set stripe_views build/sfe
if {[info exists ::env(STRIPE_VIEWS)]} {
    set stripe_views $::env(STRIPE_VIEWS)
}

# Cells that layout steps may not add
set layout_dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

set routing_layers Metal1-TopMetal1

set_thread_count 4
source flow/lib/flow.tcl

# Read the kit's views, then the stripe's abstract and, once it exists, its slow Liberty
proc read_pair_views {} {
    set lef $::stripe_views/$::stripe_master.lef
    if {![file exists $lef]} {
        error "flow: no abstract of the stripe at $lef, which the block's layout writes"
    }
    read_libraries
    read_lef $lef
    set lib $::stripe_views/${::stripe_master}_slow.lib
    if {[file exists $lib]} {
        read_liberty $lib
    } else {
        puts "flow: no Liberty of the stripe at $lib, so paths through the stripes are not timed"
    }
}
