#!/bin/bash
# Four-state reset simulation

set -u

build=$1
threads=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
. "$(dirname "$0")/kit_models.sh"
start=$SECONDS

mkdir -p "$build"

# List the RTL, the bench and the kit's models of the SRAMs and the clock gate cell
{
    printf '%s\n' "$@"
    echo tests/reset_x_tb.sv
    kit_models "$kit"
} > "$build/reset_x.f"

# Run in four states from an unknown start
echo "reset-x: simulating $# RTL files"
poppy sim -f "$build/reset_x.f" -DFUNCTIONAL --timescale 1ns/1ps --top reset_x_tb \
    --threads "$threads" --build-threads "$threads" 2>&1 | tee "$build/reset_x.log"
status=${PIPESTATUS[0]}
if ! grep -q '^reset-x: PASS' "$build/reset_x.log"; then
    status=1
fi

elapsed=$((SECONDS - start))
if [ "$status" -ne 0 ]; then
    echo "reset-x: FAIL, simulation exit $status, ${elapsed} s"
    exit 1
fi
echo "reset-x: PASS, ${elapsed} s"
