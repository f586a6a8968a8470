# Block settings

set design sfe
set build $::env(FLOW_BUILD)
set netlist $build/synth.v
set sdc_file constraints/sfe.sdc

set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Cells that layout steps may not add
set layout_dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Floorplan targets
set utilization 0.54
set aspect 1.5
set halo_x 20.0
set halo_y 10.0
set routing_layers Metal1-TopMetal1

# Layers of the long clock trunk nets, which drive tree cells alone, and the span of pins from which a trunk
# counts as long
# On Metal3 to Metal5 the router turned these routes between Metal4 and Metal5 at each bend, so that their
# resistance lay in the technology LEF's 20 ohm vias and in Metal5 wire: sign-off's extraction read up to
# 0.152 ns at slow at the loads of two trunks of 524 and 720 um, against the 0.12 ns clock limit (run record
# "Reset synchronizer at its pin, trial"). TopMetal1 has a fifth of Metal5's sheet resistance and turns to
# Metal5 through 4 ohm vias. With all 427 trunks on these layers two pins stayed over the limit and global
# routing ended at -0.639 ns, past the route stage's stop; the 59 trunks of 400 um or more left the worst
# pin at 0.109 ns (run record "Release 1.6.1").
set trunk_layers Metal5-TopMetal1
set long_trunk_span 400.0

# Span of tree pins from which a tree net gets a second driver (clock stage)
set long_clock_net_span 500.0

# Farthest a port register may sit from its pin, centre to centre along x and y
set port_register_reach 30.0

# Scan chains: seven on the compute clock, one on the ring clock
set scan_chains {clk 7 ring_clk 1}

# First stages of synchronizers, which a scan chain passes only on to their second stage
set scan_first_stage *stage1*

set_thread_count 4
source flow/lib/flow.tcl
