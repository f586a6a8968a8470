#!/bin/sh
# Equivalence of the placed netlist with the RTL

# Command line: design, build folder, thread count, RTL files in order
set -e
design=$1
build=$2
threads=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

# Work in the real folder, with the inputs one folder below: eqcheck refuses links and inputs beside it
work=$(realpath "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
echo "eqcheck: reference of $design from $# files"
gatesyn ref --top "$design" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
awk '$1 !~ /^(wire|module|memory|file|box)$/ { print $1 }' "$work/in/ref.findings" | sort | uniq -c \
    | sed 's/^ */eqcheck: reference findings: /'

# Copy of the placed netlist, after scan, with the scan outputs made inner wires
python3 - "$build/place.v" "$work/in/place.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"\boutput\s+(\[7:0\]\s+)scan_out;", r"wire \1scan_out;", text[header_end:])
if body == text[header_end:]:
    sys.exit("eqcheck: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(header + body)
PYTHON
cp -r "$build/stages" "$work/in/stages"

# Job: functional mode with scan_en low, both clocks, no glitch rule across them
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/place.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: report.json
JOB

echo "eqcheck: placed netlist against the RTL in $work"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
echo "eqcheck: exit $status"
exit $status
