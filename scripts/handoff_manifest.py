#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

from liberty_mode import view_mode

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--design", required=True)
parser.add_argument("--build", required=True)
args = parser.parse_args()
design, build, folder = args.design, args.build, args.folder
logs = os.path.join(folder, "logs")

CORNERS = [("slow", "slow_1p08V_125C", "max", 1.12), ("typ", "typ_1p20V_25C", "nominal", 1.0),
           ("fast", "fast_1p32V_m40C", "min", 0.88)]
SHIFT_CORNERS = ("slow", "fast")


def liberty_mode(name):
    path = os.path.join(folder, name)
    return view_mode(path, design)[1] if os.path.isfile(path) else "-"


# List the views with their corners, modes and the runs that made them
views = [
    (f"{design}.gds", "layout stream", "-", "-", f"make gds, {build}/gds.log"),
    (f"{design}.lef", "abstract", "-", "-", f"make views, {build}/views/func_slow.log"),
]
for corner, liberty, rc, scale in CORNERS:
    name = f"{design}_{liberty}.lib"
    views.append((name, "timing view", liberty, liberty_mode(name), f"make views, {build}/views/func_{corner}.log"))
for corner, liberty, rc, scale in CORNERS:
    if corner in SHIFT_CORNERS:
        name = f"{design}_shift_{liberty}.lib"
        views.append((name, "timing view", liberty, liberty_mode(name), f"make views, {build}/views/shift_{corner}.log"))
views += [
    (f"{design}.v", "netlist, no supplies (timing)", "-", "-", f"make handoff, {logs}/database.log"),
    (f"{design}_power.v", "netlist with supplies (LVS)", "-", "-", f"make handoff, {logs}/database.log"),
]
for corner, liberty, rc, scale in CORNERS:
    views.append((f"{design}_{corner}_{rc}.spef", "parasitics", f"{corner}, {rc} RC, capacitance x {scale:g}", "-",
                  f"make parasitics, {build}/parasitics/extract.log"))
for mode in ("func", "shift"):
    views.append((f"{design}_{mode}.sdc", "constraints", "slow, typ, fast", mode, f"make handoff, {logs}/sdc_{mode}.log"))


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.file_digest(stream, "sha256").hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


# Name the commit and the database
missing = [name for name, *_ in views if not os.path.isfile(os.path.join(folder, name))]
if missing:
    sys.exit(f"handoff-manifest: missing {', '.join(missing)}")
# The run records (runs/) feed no build, and a recording sign-off rewrites runs/signoff.csv before this step,
# so only changes elsewhere mark the views as built from other files than the commit's.
describe = git("describe", "--always", "--abbrev=12")
changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs").splitlines()]
commit = git("rev-parse", "HEAD")
if changed:
    describe += "-dirty"
    commit += f" (dirty: {len(changed)} tracked files outside runs/ differ from the commit, {', '.join(changed[:5])})"
database = os.path.join(build, "final.odb")

lines = [
    f"murun-SFE hand-off of {design}",
    "",
    f"commit:   {describe}, {commit}",
    f"run:      make handoff, {utc(datetime.datetime.now().timestamp())}",
    f"database: {database}, written {utc(os.path.getmtime(database))} by make final ({build}/final.log), sha256 {sha256(database)}",
    f"writer:   scripts/handoff_manifest.py; scripts/handoff_check.py checks this folder against it",
    "",
]
rows = [("File", "View", "Corner", "Mode", "Bytes", "Made by", "sha256")]
for name, view, corner, mode, made_by in views:
    path = os.path.join(folder, name)
    rows.append((name, view, corner, mode, str(os.path.getsize(path)), made_by, sha256(path)))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
for row in rows:
    lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if row is rows[0]:
        lines.append("  ".join("-" * width for width in widths))

with open(os.path.join(folder, "MANIFEST.txt"), "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"handoff-manifest: {len(views)} views, commit {describe}")
