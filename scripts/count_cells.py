#!/usr/bin/env python3
"""Cell count of a gate netlist: logic cells without buffers and ties, registers and macros."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", re.MULTILINE)


def main():
    netlist = sys.argv[1]
    with open(netlist) as handle:
        masters = Counter(INSTANCE.findall(handle.read()))
    buffers = sum(count for name, count in masters.items() if name.startswith("sg13g2_buf_"))
    ties = sum(count for name, count in masters.items() if name.startswith("sg13g2_tie"))
    macros = sum(count for name, count in masters.items() if name.startswith("RM_IHPSG13_"))
    registers = sum(count for name, count in masters.items() if re.match(r"sg13g2_s?df", name))
    gates = sum(count for name, count in masters.items() if name.endswith("gcp_1"))
    total = sum(masters.values())
    logic = total - buffers - ties - macros
    print(f"cells: {total} in {netlist}")
    print(f"logic_cells: {logic} (without {buffers} buffers and {ties} ties)")
    print(f"registers: {registers}")
    print(f"clock_gates: {gates}")
    print(f"macros: {macros}")


if __name__ == "__main__":
    main()
