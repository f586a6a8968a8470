#!/bin/bash
# Workload activity of a netlist

set -u

netlist=$1
out=$2
name=$3
threads=$4
start_state=$5
from_ns=${6:-}
to_ns=${7:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

# Run the compute clock at the design's period
period=$(python3 -c 'import json; print(json.load(open("designs/sfe.json"))["clocks"][0]["period_ns"])') || {
    echo "workload-activity: FAIL, no clock period in designs/sfe.json"
    exit 1
}

mkdir -p "$out"
rm -f "$out/$name.saif" "$out/$name.status"
if [ ! -f "$netlist" ]; then
    echo "workload-activity: $name: FAIL, no netlist $netlist"
    exit 1
fi

# List the model, the bench, the netlist and the kit's models
cat > "$out/workload.f" <<LIST
model/sfe_model.sv
tb/sfe_tb_pkg.sv
tb/sfe_tb.sv
$netlist
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
LIST

# Start the block from unknown values, or from random ones as sign-off's two-state simulation does
# A random start runs about thirteen times slower here. From an unknown start, a register that has not been
# written since power-up stays unknown and counts no toggles, and neither do the gates behind it.
case "$start_state" in
    unknown) start_options=() ;;
    random) start_options=(--two-state=random:1 --two-state-module sfe) ;;
    *) echo "workload-activity: $name: FAIL, start state '$start_state' is neither unknown nor random"; exit 1 ;;
esac

# Count activity from the window's start and stop the run at its end, or count the whole run
# Times are given to the simulator in ticks of 1 ps, the bench's precision.
window=()
if [ -n "$to_ns" ]; then
    from_ticks=$(awk -v t="$from_ns" 'BEGIN { printf "%.0f", t * 1000 }')
    to_ticks=$(awk -v t="$to_ns" 'BEGIN { printf "%.0f", t * 1000 }')
    window=(--activity-from "$from_ticks" -timeout "$to_ticks")
    echo "workload-activity: $name: simulating $netlist ($start_state start), activity from $from_ns to $to_ns ns"
else
    window=(--activity-from 0)
    echo "workload-activity: $name: simulating $netlist ($start_state start), activity of the whole run"
fi
poppy sim -f "$out/workload.f" -Itb -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top sfe_tb \
    --threads "$threads" --build-threads "$threads" "${start_options[@]}" +test=workload +seed=1 +period_ns="$period" \
    --activity "$out/$name.saif" --activity-scope sfe_tb.dut "${window[@]}" \
    --status "$out/$name.status" --status-ended > "$out/$name.log" 2>&1
status=$?
grep -h '^\[.*\] frame\|^BENCH\|^workload:' "$out/$name.log"
elapsed=$((SECONDS - start))

# Judge the run
# A window run ends at its time-out, which the simulator reports with exit 1, so its status file tells how it
# ended. The bench must not have failed before the window's end.
ended=$(sed -n 2p "$out/$name.status" 2>/dev/null)
fault=""
if [ ! -s "$out/$name.saif" ]; then
    fault="no activity file"
elif grep -q 'BENCH FAIL\|^Error\|error:' "$out/$name.log"; then
    fault="the bench failed: $(grep -m1 'BENCH FAIL\|^Error\|error:' "$out/$name.log")"
elif [ -n "$to_ns" ]; then
    if [ "${ended%% *}" != timeout ]; then
        fault="the run ended by '$ended' before the window's end"
    else
        duration=$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' "$out/$name.saif")
        if [ -z "$duration" ] || [ "$duration" -gt $((to_ticks - from_ticks)) ] \
            || [ "$duration" -lt $((to_ticks - from_ticks - 7270)) ]; then
            fault="the activity covers ${duration:-no} ticks, the window $((to_ticks - from_ticks))"
        fi
    fi
elif [ "$status" -ne 0 ] || [ "${ended%% *}" != finish ] || ! grep -q '^BENCH PASS' "$out/$name.log"; then
    fault="exit $status, ended by '$ended'"
fi
if [ -n "$fault" ]; then
    echo "workload-activity: $name: FAIL, $fault, ${elapsed} s"
    exit 1
fi
echo "workload-activity: $name: PASS, $out/$name.saif, ${elapsed} s"
