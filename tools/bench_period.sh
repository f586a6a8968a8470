#!/bin/bash
# Bench runs at a chosen clock period

set -u

period=$1
out=$2
jobs=$3
timeout=$4
shift 4

# Optional: BENCH_DEFINES adds simulator options to every compile, and BENCH_ONLY ("TOP PLUSARGS") runs those
# plusargs alone, on that bench alone
read -r -a defines <<< "${BENCH_DEFINES:-}"
only_top=""
only_run=""
if [ -n "${BENCH_ONLY:-}" ]; then
    only_top=${BENCH_ONLY%% *}
    only_run=${BENCH_ONLY#* }
fi
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
. "$(dirname "$0")/kit_models.sh"
start=$SECONDS
summary=$out/summary.txt
passed=0
failed=0

rm -rf "$out"
mkdir -p "$out"
{
    echo "Bench runs at +period_ns=$period${BENCH_DEFINES:+ with $BENCH_DEFINES}"
    echo
} > "$summary"

# Note one run's verdict on the console and in the summary
verdict() {
    local result=$1 name=$2 reason=${3:-}
    if [ "$result" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    echo "bench-period: $result $name${reason:+, $reason}"
    printf '%s  %s%s\n' "$result" "$name" "${reason:+  ($reason)}" >> "$summary"
}

if [ ! -d "$kit" ]; then
    verdict FAIL "all runs" "no kit models in $kit"
    echo "bench-period: FAIL, $passed passed, $failed failed"
    exit 1
fi

# Read the runs of each design from its description and sign-off configuration
declare -A listed
for case in "$@"; do
    design=${case%%:*}
    [ -n "${listed[$design]:-}" ] && continue
    if python3 scripts/bench_runs.py "designs/$design.json" "signoff/$design.toml" "$out/$design" > "$out/$design.log" 2>&1; then
        listed[$design]=yes
    else
        listed[$design]=no
    fi
    cat "$out/$design.log"
done

# Run every bench of each case, one batch of runs a bench sharing one compile
for case in "$@"; do
    IFS=: read -r design level netlists <<< "$case"
    if [ "${listed[$design]}" != yes ]; then
        verdict FAIL "$design $level" "its runs could not be read: $(tail -n 1 "$out/$design.log")"
        continue
    fi

    # Take the RTL, or the netlists with cell timing off
    sources=()
    timing=()
    missing=""
    if [ -z "$netlists" ]; then
        mapfile -t sources < "$out/$design/rtl.txt"
        echo "$design $level: RTL of designs/$design.json" >> "$summary"
    else
        IFS=, read -r -a sources <<< "$netlists"
        timing=(-nospecify)
        for netlist in "${sources[@]}"; do
            [ -f "$netlist" ] || missing="$missing $netlist"
        done
        echo "$design $level: ${sources[*]}" >> "$summary"
    fi

    while read -r top; do
        [ -n "$only_top" ] && [ "$top" != "$only_top" ] && continue
        group=$out/$design/$level/$top
        mkdir -p "$group"
        mapfile -t runs < "$out/$design/$top/runs.txt"
        [ -n "$only_top" ] && runs=("$only_run")
        if [ -n "$missing" ]; then
            for run in "${runs[@]}"; do
                verdict FAIL "$design $level $top $run" "no netlist$missing"
            done
            continue
        fi

        # List the sources, the bench and the kit's models
        {
            printf '%s\n' "${sources[@]}"
            cat "$out/$design/$top/files.txt"
            kit_models "$kit"
            sed 's/^/-I/' "$out/$design/$top/include.txt"
        } > "$group/sources.f"
        printf "%s +period_ns=$period\n" "${runs[@]}" > "$group/lanes.txt"

        # Run the bench's runs side by side from an unknown start, in four states
        # The guard only stops a batch that outlives its compile and every run's own time-out.
        echo "bench-period: $design $level $top: ${#runs[@]} runs"
        group_start=$SECONDS
        timeout --kill-after=30 $((timeout * (${#runs[@]} + 1))) \
            poppy batch -f "$group/sources.f" -DFUNCTIONAL "${defines[@]}" "${timing[@]}" --timescale 1ns/1ps --top "$top" \
            --threads 1 --build-threads "$jobs" --plain --lanes "$group/lanes.txt" --out "$group/batch" \
            -j "$jobs" --timeout "$timeout" --compile-timeout "$timeout" > "$group/batch.log" 2>&1
        batch_status=$?

        # Judge each run by its record, its bench's last line and the period the bench reports
        for index in "${!runs[@]}"; do
            name="$design $level $top ${runs[$index]}"
            record=$(sed -n "s/^$index \(.*\)/\1/p" "$group/batch/records.txt" 2>/dev/null)
            stdout=$group/batch/rows/$index/stdout
            stderr=$group/batch/rows/$index/stderr
            last=$(grep -v '^\s*$' "$stdout" 2>/dev/null | tail -n 1)
            taken=$(sed -n 's/.* clk period \([0-9.]*\) ns$/\1/p' "$stdout" 2>/dev/null | head -n 1)
            if [ -z "$record" ]; then
                verdict FAIL "$name" "no result, batch exit $batch_status"
            elif [ "$record" = "V NONE timeout" ]; then
                verdict FAIL "$name" "time-out after $timeout s"
            elif [ "$record" != "V EXIT status=0" ]; then
                cause=$(grep -m 1 '^BENCH FAIL' "$stdout" 2>/dev/null || grep -m 1 -i 'error' "$stderr" 2>/dev/null)
                verdict FAIL "$name" "$record${cause:+: $cause}"
            elif [ "$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$stdout"; then
                verdict FAIL "$name" "no BENCH PASS as the last line"
            elif [ "$taken" != "$(printf '%.3f' "$period")" ]; then
                verdict FAIL "$name" "the bench reports a period of '${taken:-none}' ns"
            else
                verdict PASS "$name"
            fi
        done
        echo "bench-period: $design $level $top: $((SECONDS - group_start)) s"
    done < "$out/$design/benches.txt"
done

elapsed=$((SECONDS - start))
{
    echo
    echo "$passed passed, $failed failed, ${elapsed} s"
} >> "$summary"
echo "bench-period: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "bench-period: FAIL at $period ns, ${elapsed} s, summary $summary"
    exit 1
fi
echo "bench-period: PASS at $period ns, ${elapsed} s, summary $summary"
