#!/bin/bash
# Self-test run activity of a netlist

set -u

netlist=$1
out=$2
name=$3
threads=$4
from_ns=${5:-}
to_ns=${6:-}
control=${BIST_CONTROL:-1}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
start=$SECONDS

# Run the compute clock at the design's period
period=$(python3 -c 'import json; print(json.load(open("designs/sfe.json"))["clocks"][0]["period_ns"])') || {
    echo "bist-activity: FAIL, no clock period in designs/sfe.json"
    exit 1
}

mkdir -p "$out"
rm -f "$out/$name.saif" "$out/$name.status"
if [ ! -f "$netlist" ]; then
    echo "bist-activity: $name: FAIL, no netlist $netlist"
    exit 1
fi

# List the bench, the netlist and the kit's models
cat > "$out/bist.f" <<LIST
tests/bist_power_tb.sv
$netlist
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
LIST

# Count activity from the window's start and stop the run at its end, or count the whole run
# Times are given to the simulator in ticks of 1 ps, the bench's precision.
if [ -n "$to_ns" ]; then
    from_ticks=$(awk -v t="$from_ns" 'BEGIN { printf "%.0f", t * 1000 }')
    to_ticks=$(awk -v t="$to_ns" 'BEGIN { printf "%.0f", t * 1000 }')
    window=(--activity-from "$from_ticks" -timeout "$to_ticks")
    echo "bist-activity: $name: simulating $netlist, activity from $from_ns to $to_ns ns"
else
    window=(--activity-from 0)
    echo "bist-activity: $name: simulating $netlist, activity of the whole run"
fi
# Start the block from unknown values, as the workload's runs do
poppy sim -f "$out/bist.f" -DNETLIST -DFUNCTIONAL -nospecify --timescale 1ns/1ps --top bist_power_tb \
    --threads "$threads" --build-threads "$threads" +period_ns="$period" +control="$control" \
    --activity "$out/$name.saif" --activity-scope bist_power_tb.dut "${window[@]}" \
    --status "$out/$name.status" --status-ended > "$out/$name.log" 2>&1
status=$?
grep -h 'bist-power:' "$out/$name.log"
elapsed=$((SECONDS - start))

# Judge the run
# A window run ends at its time-out, which the simulator reports with exit 1, so its status file tells how it
# ended. The bench must not have failed before the window's end.
ended=$(sed -n 2p "$out/$name.status" 2>/dev/null)
fault=""
if [ ! -s "$out/$name.saif" ]; then
    fault="no activity file"
elif grep -q '^bist-power: \(ERROR\|FAIL\)\|^Error\|error:' "$out/$name.log"; then
    fault="the bench failed: $(grep -m1 '^bist-power: \(ERROR\|FAIL\)\|^Error\|error:' "$out/$name.log")"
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
elif [ "$status" -ne 0 ] || [ "${ended%% *}" != finish ] || ! grep -q '^bist-power: PASS' "$out/$name.log"; then
    fault="exit $status, ended by '$ended'"
fi
if [ -n "$fault" ]; then
    echo "bist-activity: $name: FAIL, $fault, ${elapsed} s"
    exit 1
fi
echo "bist-activity: $name: PASS, $out/$name.saif, ${elapsed} s"
