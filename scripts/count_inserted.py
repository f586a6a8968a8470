#!/usr/bin/env python3
"""Cells inserted and removed by the layout"""

import argparse
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>[()\[\]{},;.:=])",
    re.DOTALL,
)

DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
CELL = re.compile(r"^(sg13g2_\w+|RM_IHPSG13_\w+)$")

# Classes of inserted cells, by the name that each step gives its cells
# The first match wins. A tie cell may also be named after the load that it was made for.
CLASSES = [
    ("hold", re.compile(r"^(hold|hold_delay)\d+$")),
    ("setup rebuffering", re.compile(r"^rebuffer\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("slew and load", re.compile(r"^(load_slew|max_cap|max_length|wire|eco_detour|eco_macro_pin)\d+$")),
    ("BIST patterns", re.compile(r"^bist_pattern_\d+$")),
    ("ties", re.compile(r"^tie_(local|shared)_\d+$")),
    ("clock trees", re.compile(r"^(clkbuf_\S+|clkcross_\w+|clone_\d+_clkcross_\w+|eco_clkbuf\d*|\S+\.u_cell_(?:above|below))$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^test_mode_buffer\d*$")),
    ("other", re.compile(r"^(remap\d+|scan_out_\d+_(gate|buffer))$")),
]
ORDER = [name for name, _ in CLASSES]
SET_ASIDE = [
    ("fill", re.compile(r"^FILLER_\d+_\d+$"), re.compile(r"^sg13g2_(fill|decap)_\d+$")),
    ("antenna diodes", re.compile(r"^ANTENNA_\d+$"), re.compile(r"^sg13g2_antennanp$")),
]
TIES = {"sg13g2_tiehi", "sg13g2_tielo"}

# Spare set of the floorplan, which the bar on inserted cells leaves aside, by role
SPARE = re.compile(r"^spare_\d+_(\w+)$")
SPARE_ROLES = {
    "tie0": ("ties", "sg13g2_tielo"),
    "tie1": ("ties", "sg13g2_tielo"),
    "inv": ("gates", "sg13g2_inv_1"),
    "nand": ("gates", "sg13g2_nand2_1"),
    "nor": ("gates", "sg13g2_nor2_1"),
    "aoi": ("gates", "sg13g2_a21oi_1"),
    "xnor": ("gates", "sg13g2_xnor2_1"),
    "mux": ("gates", "sg13g2_mux2_1"),
    "buf": ("gates", "sg13g2_buf_4"),
    "flop0": ("flops", "sg13g2_sdfrbpq_1"),
    "flop1": ("flops", "sg13g2_sdfrbpq_1"),
}
SPARE_KINDS = ["gates", "flops", "ties"]


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind:
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            yield kind, value, line
        line += text.count("\n", position, match.end())
        position = match.end()


def statements(path):
    with open(path) as handle:
        text = handle.read()
    statement = []
    for kind, value, line in tokens(text, path):
        if kind == "word" and value in ("endmodule",) and not statement:
            yield [(kind, value, line)]
            continue
        statement.append((kind, value, line))
        if kind == "symbol" and value == ";":
            yield statement
            statement = []
    if statement:
        raise NetlistError(f"{path}:{statement[0][2]}: statement without its ';'")


def check_connections(statement, path):
    depth = 0
    expect_pin = False
    opened = False
    for index, (kind, value, line) in enumerate(statement[2:-1], start=2):
        if depth == 1 and expect_pin and value != "." and not (opened and value == ")"):
            raise NetlistError(f"{path}:{line}: instance {statement[1][1]} has {value!r} where a pin was due")
        expect_pin = False
        opened = False
        if value == "(":
            depth += 1
            expect_pin = opened = depth == 1
        elif value == ")":
            depth -= 1
            if depth == 0 and index != len(statement) - 2:
                raise NetlistError(f"{path}:{line}: instance {statement[1][1]} goes on after its connections")
        elif value == "," and depth == 1:
            expect_pin = True
        if depth < 0:
            raise NetlistError(f"{path}:{line}: unbalanced parentheses in {statement[1][1]}")
    if depth != 0 or statement[-2][1] != ")":
        raise NetlistError(f"{path}:{statement[0][2]}: instance {statement[1][1]} is not closed")


def instances(path):
    cells = {}
    modules = 0
    for statement in statements(path):
        kind, first, line = statement[0]
        if kind == "word" and first == "module":
            modules += 1
            if modules > 1:
                raise NetlistError(f"{path}:{line}: more than one module, the netlist must be flat")
            continue
        if kind == "word" and (first in DECLARATIONS or first in ("assign", "endmodule")):
            continue
        if len(statement) < 4 or statement[1][0] not in ("word", "escaped") or statement[2][1] != "(":
            raise NetlistError(f"{path}:{line}: not a declaration, assignment or instance: "
                               + " ".join(token[1] for token in statement[:8]))
        if not CELL.match(first):
            raise NetlistError(f"{path}:{line}: instance {statement[1][1]} of {first}, which is no kit cell or SRAM")
        check_connections(statement, path)
        name = statement[1][1]
        if name in cells:
            raise NetlistError(f"{path}:{line}: instance {name} appears twice")
        cells[name] = first
    if modules != 1:
        raise NetlistError(f"{path}: no module")
    return cells


def spare_kind(name, master):
    match = SPARE.match(name)
    if not match:
        return None
    if match.group(1) not in SPARE_ROLES:
        raise NetlistError(f"{name} is named as a spare cell of no known role")
    kind, wanted = SPARE_ROLES[match.group(1)]
    if master != wanted:
        raise NetlistError(f"{name} is named as a spare cell but is a {master}, not {wanted}")
    return kind


def classify(name, master, synthesized):
    for label, pattern, masters in SET_ASIDE:
        if pattern.match(name):
            if not masters.match(master):
                raise NetlistError(f"{name} is named as {label} but is a {master}")
            return label
    if master in TIES:
        base = re.sub(r"_\d+$", "", name)
        if base != name and base in synthesized:
            return "ties"
    for label, pattern in CLASSES:
        if pattern.match(name):
            if label == "ties" and master not in TIES:
                raise NetlistError(f"{name} is named as a tie cell but is a {master}")
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("synthesized", help="netlist from synthesis")
    parser.add_argument("final", help="netlist of the layout")
    parser.add_argument("--masters", action="store_true", help="list the cells of each class")
    parser.add_argument("--max-inserted", type=int, help="fail above this many inserted cells")
    arguments = parser.parse_args()

    try:
        print(f"count: reading {arguments.synthesized}", flush=True)
        synthesized = instances(arguments.synthesized)
        print(f"count: reading {arguments.final}", flush=True)
        final = instances(arguments.final)
        counts = defaultdict(Counter)
        spares = defaultdict(Counter)
        unclassified = []
        for name, master in final.items():
            if name in synthesized:
                continue
            kind = spare_kind(name, master)
            if kind:
                spares[kind][master] += 1
                continue
            label = classify(name, master, synthesized)
            if label is None:
                unclassified.append(f"{name} ({master})")
            else:
                counts[label][master] += 1
    except (NetlistError, OSError) as error:
        print(f"count: FAIL {error}")
        return 1

    if unclassified:
        print(f"count: FAIL {len(unclassified)} inserted cells of no known class, such as "
              + ", ".join(unclassified[:5]))
        return 1

    removed = Counter(master for name, master in synthesized.items() if name not in final)
    resized = sum(1 for name, master in synthesized.items() if name in final and final[name] != master)
    inserted = sum(sum(counts[label].values()) for label in ORDER)

    print(f"count: {len(synthesized)} synthesized cells, {len(final)} in the layout")
    print(f"{'class':<20} {'cells':>7}")
    for label in ORDER:
        print(f"{label:<20} {sum(counts[label].values()):>7}")
    print(f"{'inserted':<20} {inserted:>7}")
    print(f"{'removed':<20} {sum(removed.values()):>7}")
    print(f"{'resized':<20} {resized:>7}")
    for label, _, _ in SET_ASIDE:
        print(f"{label + ' (aside)':<20} {sum(counts[label].values()):>7}")
    spare_total = sum(sum(spares[kind].values()) for kind in SPARE_KINDS)
    print(f"{'spare set (aside)':<20} {spare_total:>7} ("
          + ", ".join(f"{sum(spares[kind].values())} {kind}" for kind in SPARE_KINDS) + ")")
    if arguments.masters:
        for label in ORDER + [label for label, _, _ in SET_ASIDE]:
            for master, count in counts[label].most_common():
                print(f"  {label}: {master} {count}")
        for kind in SPARE_KINDS:
            for master, count in spares[kind].most_common():
                print(f"  spare {kind}: {master} {count}")
        for master, count in removed.most_common():
            print(f"  removed: {master} {count}")
    if arguments.max_inserted is not None and inserted > arguments.max_inserted:
        print(f"count: FAIL {inserted} inserted, over the limit of {arguments.max_inserted}")
        return 1
    limit = "" if arguments.max_inserted is None else f", limit {arguments.max_inserted}"
    print(f"count: PASS {inserted} inserted{limit}, {sum(removed.values())} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
