#!/bin/bash
# Planted-fault simulation of the memory self-test

set -u

build=$1
threads=$2
limit=$3
netlist=$4
shift 4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
. "$(dirname "$0")/kit_models.sh"
start=$SECONDS
log=$build/bist_faults.log

mkdir -p "$build"
rm -f "$log"

# Take a netlist with cell timing off, or the RTL
options=()
if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "bist-faults: FAIL, no netlist $netlist"
        exit 1
    fi
    sources=("$netlist")
    options=(-nospecify -DNETLIST)
    level=$netlist
else
    sources=("$@")
    level="RTL, $# files"
fi

# Run the compute clock at the design's period
period=$(python3 -c 'import json; print(json.load(open("designs/sfe.json"))["clocks"][0]["period_ns"])') || {
    echo "bist-faults: FAIL, no clock period in designs/sfe.json"
    exit 1
}

# List the design, the bench and the kit's models
{
    printf '%s\n' "${sources[@]}"
    echo tests/bist_faults_tb.sv
    kit_models "$kit"
} > "$build/bist_faults.f"

# Run every case in one four-state simulation
echo "bist-faults: simulating $level into $build"
timeout --kill-after=30 "$limit" \
    poppy sim -f "$build/bist_faults.f" -DFUNCTIONAL "${options[@]}" --timescale 1ns/1ps --top bist_faults_tb \
    --cache "$build/cache" --threads "$threads" --build-threads "$threads" \
    +period_ns="$period" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge by the bench's summary, which a crash, a compile error or the time-out leaves out
elapsed=$((SECONDS - start))
summary=$(grep -E '^bist-faults: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "bist-faults: FAIL, no summary from the bench, simulation exit $status, $level, ${elapsed} s"
    exit 1
fi
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "bist-faults: FAIL, $failed failed, simulation exit $status, $level, ${elapsed} s"
    exit 1
fi
echo "bist-faults: PASS, $level, ${elapsed} s"
