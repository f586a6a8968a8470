#!/bin/bash
# Power probe simulation

set -u

build=$1
threads=$2
shift 2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
. "$(dirname "$0")/kit_models.sh"
start=$SECONDS

# Run the compute clock at the design's period
period=$(python3 -c 'import json; print(json.load(open("designs/sfe.json"))["clocks"][0]["period_ns"])') || {
    echo "power-probes: FAIL, no clock period in designs/sfe.json"
    exit 1
}

mkdir -p "$build"

# List the RTL, the model, the bench and the kit's models of the SRAMs and the clock gate cell
{
    printf '%s\n' "$@"
    echo model/sfe_model.sv
    echo tb/sfe_tb_pkg.sv
    echo tb/sfe_power_tb.sv
    kit_models "$kit"
} > "$build/power_probes.f"

# Take the runs from the extra bench of the block sign-off
mapfile -t runs < <(python3 -c '
import tomllib
config = tomllib.load(open("signoff/sfe.toml", "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "sfe_power_tb":
        print("\n".join(bench["plusargs"]))
')
if [ "${#runs[@]}" -eq 0 ]; then
    echo "power-probes: FAIL, no runs of sfe_power_tb in signoff/sfe.toml"
    exit 1
fi

# Run each with the probes on, in four states
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    echo "power-probes: $run"
    # shellcheck disable=SC2086
    poppy sim -f "$build/power_probes.f" -DFUNCTIONAL -DPOWER_PROBES -Itb --timescale 1ns/1ps --top sfe_power_tb \
        --cache "$build/cache" --threads "$threads" --build-threads "$threads" $run +period_ns="$period" \
        > "$build/$name.log" 2>&1
    status=$?
    grep -E '^(ERROR|BENCH)|probed' "$build/$name.log"
    if [ "$status" -ne 0 ] || [ "$(grep -v '^\s*$' "$build/$name.log" | tail -n 1)" != "BENCH PASS" ]; then
        echo "power-probes: $run failed, simulation exit $status"
        failed=$((failed + 1))
    fi
done

elapsed=$((SECONDS - start))
if [ "$failed" -ne 0 ]; then
    echo "power-probes: FAIL, $failed of ${#runs[@]} runs, ${elapsed} s"
    exit 1
fi
echo "power-probes: PASS, ${#runs[@]} runs, ${elapsed} s"
