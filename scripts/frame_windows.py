#!/usr/bin/env python3
"""Activity windows inside the workload's find and extract frames"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="simulation log of the whole workload run")
parser.add_argument("--share", type=float, default=0.5, help="share of each frame that its window covers, centred")
args = parser.parse_args()

# Find each frame's acceptance and its last beat in the bench's lines
# The find frame ends with its last record, the extract frame with its last result.
line = re.compile(r"^\[([0-9.]+) ns\] frame \d+ \(#\d+ workload (find|extract)\) (accepted|done)")
times = {}
try:
    with open(args.log) as stream:
        for text in stream:
            match = line.match(text)
            if match:
                time, frame, event = match.groups()
                times.setdefault(frame, {})[event] = float(time)
except OSError as error:
    sys.exit(f"frame-windows: FAIL, {error}")

# Centre a window of the given share in each frame
for frame in ("find", "extract"):
    events = times.get(frame, {})
    if "accepted" not in events or "done" not in events:
        sys.exit(f"frame-windows: FAIL, the {frame} frame has no accepted or done line in {args.log}")
    start, end = events["accepted"], events["done"]
    margin = (end - start) * (1 - args.share) / 2
    print(f"{frame} {start + margin:.1f} {end - margin:.1f}")
    print(f"frame-windows: {frame} frame {start:.1f} to {end:.1f} ns, window {start + margin:.1f} to {end - margin:.1f} ns",
          file=sys.stderr)
