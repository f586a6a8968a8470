#!/usr/bin/env python3
"""Bench runs of a design and its sign-off configuration"""

import argparse
import json
import os
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design description, such as designs/sfe.json")
parser.add_argument("config", help="sign-off configuration, such as signoff/sfe.toml")
parser.add_argument("out", help="folder for the lists")
args = parser.parse_args()


def fail(text):
    sys.exit(f"bench-runs: FAIL, {text}")


# Read the description's bench and the configuration's extra benches
try:
    with open(args.design) as stream:
        design = json.load(stream)
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
except (OSError, ValueError) as error:
    fail(error)

if "bench" not in design:
    fail(f"{args.design} has no bench")
benches = [design["bench"]] + config.get("extra_bench", [])
rtl = design.get("files", [])
if not rtl:
    fail(f"{args.design} lists no RTL files")

# Check every bench for a top, files and runs
# An extra bench with the description bench's top and files adds its runs to that bench, as the compute reset
# cut does; the same top with other files is refused.
merged = {}
for bench in benches:
    top = bench.get("top")
    if not top:
        fail(f"a bench of {args.config} or {args.design} has no top")
    if not bench.get("files") or not bench.get("plusargs"):
        fail(f"bench {top} lists no files or no runs")
    if top in merged:
        if merged[top]["files"] != bench["files"]:
            fail(f"bench {top} is listed twice with other files")
        merged[top]["plusargs"] = merged[top]["plusargs"] + [run for run in bench["plusargs"] if run not in merged[top]["plusargs"]]
        merged[top]["inc"] = merged[top].get("inc", []) + [name for name in bench.get("inc", []) if name not in merged[top].get("inc", [])]
    else:
        merged[top] = dict(bench)
benches = list(merged.values())
tops = list(merged)
missing = [name for name in rtl + [f for bench in benches for f in bench["files"]] if not os.path.isfile(name)]
if missing:
    fail(f"missing {' '.join(sorted(set(missing)))}")

# Write the RTL, and each bench's files, include folders and runs
# The include folders are the bench's own, the description bench's and those of the bench files.
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "rtl.txt"), "w") as stream:
    stream.write("".join(f"{name}\n" for name in rtl))
with open(os.path.join(args.out, "benches.txt"), "w") as stream:
    stream.write("".join(f"{top}\n" for top in tops))
for bench in benches:
    folder = os.path.join(args.out, bench["top"])
    os.makedirs(folder, exist_ok=True)
    include = []
    for name in bench.get("inc", []) + design["bench"].get("inc", []) + [os.path.dirname(f) or "." for f in bench["files"]]:
        if name not in include:
            include.append(name)
    for list_name, items in (("files", bench["files"]), ("include", include), ("runs", bench["plusargs"])):
        with open(os.path.join(folder, f"{list_name}.txt"), "w") as stream:
            stream.write("".join(f"{item}\n" for item in items))

counts = ", ".join(f"{bench['top']} {len(bench['plusargs'])}" for bench in benches)
print(f"bench-runs: {design.get('top', args.design)}: {counts} runs")
