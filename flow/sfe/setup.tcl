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

# Farthest a port register may sit from its pin, centre to centre along x and y
set port_register_reach 30.0

# Scan chains: seven on the compute clock, one on the ring clock
set scan_chains {clk 7 ring_clk 1}

# First stages of synchronizers, which a scan chain passes only on to their second stage
set scan_first_stage *stage1*

set_thread_count 4
source flow/lib/flow.tcl
