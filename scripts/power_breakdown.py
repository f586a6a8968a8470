#!/usr/bin/env python3
"""Power of a sign-off run by class and by unit."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Classes by master
MASTER_CLASSES = [
    ("sram", re.compile(r"^RM_IHPSG13_")),
    ("fill", re.compile(r"^sg13g2_(fill|decap|antennanp)")),
    ("register", re.compile(r"^sg13g2_(s?df|dll|dlh)")),
    ("clock gate", re.compile(r"^sg13g2_s?lgcp")),
]

# Classes of cells that layout steps insert, by instance name
NAME_CLASSES = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clkcross_|clone_\d+_clkcross|eco_clkbuf)")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|gate_clone|clone)\d*")),
    ("hold repair", re.compile(r"^(hold|hold_delay)\d+")),
    ("fanout repair", re.compile(r"^fanout\d+")),
    ("slew and load repair", re.compile(r"^(load_slew|wire|max_cap|max_length|eco_detour|eco_macro_pin)\d+")),
    ("BIST patterns", re.compile(r"^bist_pattern_\d+")),
    ("ties", re.compile(r"^tie_(local|shared)_\d+")),
    ("ports and scan", re.compile(r"^(input\d+|output\d+|test_mode_buffer\d*|scan_out_\d+_(gate|buffer))$")),
]

SYNTHESIZED = re.compile(r"^(_\d+_|u_[A-Za-z0-9_]+[.].*)$")


SPARE = re.compile(r"^spare_\d+_[a-z]+\d?$")


def classify(name, master):
    if SPARE.match(name):
        return "spare set"
    for label, pattern in MASTER_CLASSES:
        if pattern.match(master):
            return label
    for label, pattern in NAME_CLASSES:
        if pattern.match(name):
            return label
    if SYNTHESIZED.match(name):
        return "ties from synthesis" if master.startswith("sg13g2_tie") else "logic"
    return None


def unit_of(name):
    return name.split(".", 1)[0] if name.startswith("u_") and "." in name else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--units", action="store_true", help="also give registers, gates and SRAMs by unit")
    args = parser.parse_args()

    # Read every instance
    by_class = defaultdict(float)
    cells = defaultdict(int)
    by_unit = defaultdict(lambda: defaultdict(float))
    total = 0.0
    unknown = []
    with open(args.instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"power: {args.instances} has no {field} column")
        for row in reader:
            name, master = row["instance"], row["cell"]
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"power: unreadable power '{row['total_w']}' for {name}")
            label = classify(name, master)
            if label is None:
                unknown.append(f"{name} ({master})")
                continue
            by_class[label] += watts
            cells[label] += 1
            total += watts
            if label in ("register", "clock gate", "sram"):
                by_unit[label][unit_of(name)] += watts

    # Refuse what no class explains
    if unknown:
        for item in unknown[:20]:
            print(f"power: unclassified instance {item}", file=sys.stderr)
        sys.exit(f"power: {len(unknown)} instances in no class")
    if total <= 0.0:
        sys.exit(f"power: no power in {args.instances}")

    # Report classes, then units
    print(f"power: {total * 1e3:.2f} mW in {sum(cells.values())} instances of {args.instances}")
    for label, watts in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"class\t{label}\t{watts * 1e3:.2f} mW\t{cells[label]} cells")
    if args.units:
        for label in ("register", "clock gate", "sram"):
            for unit, watts in sorted(by_unit[label].items(), key=lambda item: -item[1]):
                print(f"unit\t{label}\t{unit}\t{watts * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
