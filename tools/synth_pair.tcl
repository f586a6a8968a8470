# Pair synthesis with gatesyn

# Keep each stripe an instance of the hardened block, then run the block's synthesis script on the pair
read_rtl -blackbox sfe
source tools/synth.tcl
