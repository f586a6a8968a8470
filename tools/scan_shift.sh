#!/bin/bash
# Scan shift simulation

set -u

netlist=$1
build=$2
threads=$3
chain_report=${4:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

mkdir -p "$build"
if [ ! -f "$netlist" ]; then
    echo "scan-shift: FAIL, no netlist $netlist"
    exit 1
fi

# Trace the chains, and simulate even where tracing fails, so that both verdicts show
report_option=()
if [ -n "$chain_report" ]; then
    report_option=(--report "$chain_report")
fi
python3 scripts/scan_chains.py "$netlist" --chains 8 --clock 0-6=clk --clock 7=ring_clk "${report_option[@]}" \
    --table "$build/chains.txt" --order "$build/chain_order.txt" 2>&1 | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}

# List the bench, the netlist and the kit's models
cat > "$build/scan_shift.f" <<EOF
tests/scan_shift_tb.sv
$netlist
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
EOF

# Shift from an unknown start, in four states, without cell timing
echo "scan-shift: simulating $netlist"
poppy sim -f "$build/scan_shift.f" -DFUNCTIONAL -nospecify --top scan_shift_tb \
    --threads "$threads" --build-threads "$threads" +chains="$build/chains.txt" 2>&1 | tee "$build/scan_shift.log"
simulation_status=${PIPESTATUS[0]}
if ! grep -q '^scan: PASS' "$build/scan_shift.log"; then
    simulation_status=1
fi

elapsed=$((SECONDS - start))
if [ "$trace_status" -ne 0 ] || [ "$simulation_status" -ne 0 ]; then
    echo "scan-shift: FAIL, trace exit $trace_status, simulation exit $simulation_status, $netlist, ${elapsed} s"
    exit 1
fi
chains=$(sed -n 's/^trace: PASS, //p' "$build/trace.log")
echo "scan-shift: PASS, $chains, $netlist, ${elapsed} s"
