#!/usr/bin/env python3
"""Corner parasitics from the nominal extraction"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("nominal")
parser.add_argument("output")
parser.add_argument("--capacitance", type=float, required=True)
args = parser.parse_args()

with open(args.nominal) as stream:
    text = stream.read()

# Scale every capacitance, couplings included, by the header's unit
# The kit's extraction rules are nominal only. Its other rule sets put maximum and minimum RC at 1.12 and
# 0.88 times the nominal capacitance, and sign-off times its slow and fast corners so.
unit = re.compile(r"^\*C_UNIT 1 PF$", re.M)
if len(unit.findall(text)) != 1:
    sys.exit(f"scale-spef: {args.nominal} has no single '*C_UNIT 1 PF' line")
text = unit.sub(f"*C_UNIT {args.capacitance:g} PF", text)

with open(args.output, "w") as stream:
    stream.write(text)
print(f"scale-spef: wrote {args.output}, capacitance unit {args.capacitance:g} pF")
