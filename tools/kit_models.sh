# Simulation models of the kit's SRAMs and standard cells, one source or option a line

kit_models() {
    local kit=$1
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
}
