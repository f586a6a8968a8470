#!/usr/bin/env python3
"""Spare cells left by region"""

import argparse
import csv
import re
import sys
from collections import defaultdict

ROLES = ["inv", "nand", "nor", "aoi", "xnor", "mux", "buf", "flop"]
ROLE_OF = {"inv": "inv", "nand": "nand", "nor": "nor", "aoi": "aoi", "xnor": "xnor", "mux": "mux", "buf": "buf",
           "flop0": "flop", "flop1": "flop"}
TIE_ROLES = {"tie0", "tie1"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
RECORD_HEADER = ["cell", "master", "function", "distance_um"]

# Regions from north to south, each row from west to east
REGIONS = [["north-west", "north", "north-east"],
           ["west", "centre", "east"],
           ["south-west", "south", "south-east"]]

DEFAULT_DEF = "build/sfe/final.def"


class SparesError(Exception):
    pass


def report(text):
    print(f"spares left: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    die = None
    rows = []
    components = {}
    declared = None
    finished = False
    statement = []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise SparesError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue

            # Header statements before the components
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise SparesError(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    if len(words) < 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                        raise SparesError(f"{path}:{number}: unparsed row: {line.strip()}")
                    x, y, across, up, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                    rows.append((x, y, x + across * step_x, y + (up - 1) * step_y))
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    section = "components"
                continue

            # Components, one statement to a semicolon
            if words[:2] == ["END", "COMPONENTS"]:
                finished = True
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise SparesError(f"{path}:{number}: unparsed component: {' '.join(statement)}")
            name, master = statement[1], statement[2]
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    place = (int(statement[index + 2]), int(statement[index + 3]))
            components[plain(name)] = (master, place)
            statement = []

    if units is None:
        raise SparesError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None or not finished:
        raise SparesError(f"{path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise SparesError(f"{path}: {len(components)} components read, {declared} declared")
    return units, die, rows, components


# Core from the rows, with the top row's height taken from the row pitch, or else the die
def core_box(path, units, die, rows):
    if rows:
        heights = sorted({y for _, y, _, _ in rows})
        pitches = [upper - lower for lower, upper in zip(heights, heights[1:]) if upper > lower]
        if not pitches:
            raise SparesError(f"{path}: a single row gives no row height")
        box = (min(row[0] for row in rows), min(row[1] for row in rows),
               max(row[2] for row in rows), max(row[3] for row in rows) + min(pitches))
        source = f"{len(rows)} rows"
    elif die is not None:
        box = tuple(die)
        source = "the die area, as the DEF has no rows"
    else:
        raise SparesError(f"{path}: neither rows nor a die area")
    width = (box[2] - box[0]) / units
    height = (box[3] - box[1]) / units
    report(f"core {width:,.2f} x {height:,.2f} um from {source}")
    return box


def region_of(box, point):
    x0, y0, x1, y1 = box
    x, y = point
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        return None
    column = min(int(3 * (x - x0) / (x1 - x0)), 2)
    row = min(int(3 * (y - y0) / (y1 - y0)), 2)
    return REGIONS[2 - row][column]


def read_record(path, components, taken):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SparesError(f"cannot read {path}: {error.strerror}")
    spares = 0
    others = 0
    with handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    if not lines or lines[0] != RECORD_HEADER:
        raise SparesError(f"{path}: header is not {' '.join(RECORD_HEADER)}")
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(RECORD_HEADER):
            raise SparesError(f"{path}:{number}: {len(fields)} fields, not {len(RECORD_HEADER)}")
        cell, master, function, distance = fields
        try:
            float(distance)
        except ValueError:
            raise SparesError(f"{path}:{number}: distance {distance!r} is not a number")
        name = plain(cell)
        if name not in components:
            raise SparesError(f"{path}:{number}: {cell} is not in the DEF")
        if components[name][0] != master:
            raise SparesError(f"{path}:{number}: {cell} is {master} here and {components[name][0]} in the DEF")

        # Revision ties and other rewired cells are not spares
        match = SPARE_NAME.match(name)
        if not match:
            others += 1
            continue
        role = match.group(2)
        if role not in ROLE_OF:
            raise SparesError(f"{path}:{number}: {cell} has no spare role of a change ({role})")
        if name in taken:
            raise SparesError(f"{path}:{number}: {cell} is taken again, first in {taken[name]}")
        taken[name] = path
        spares += 1
    report(f"{path}: {spares} spare cells taken, {others} other cells rewired")


def count_spares(box, components, taken):
    free = defaultdict(lambda: defaultdict(int))
    used = defaultdict(int)
    groups = set()
    for name, (master, place) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        role = match.group(2)
        if role in TIE_ROLES:
            continue
        if role not in ROLE_OF:
            raise SparesError(f"{name} has an unknown spare role ({role})")
        if place is None:
            raise SparesError(f"{name} is not placed")
        region = region_of(box, place)
        if region is None:
            raise SparesError(f"{name} at ({place[0]}, {place[1]}) is outside the core")
        groups.add(match.group(1))
        if name in taken:
            used[ROLE_OF[role]] += 1
        else:
            free[region][ROLE_OF[role]] += 1
    cells = sum(sum(roles.values()) for roles in free.values()) + sum(used.values())
    report(f"{cells} spare cells in {len(groups)} groups, ties aside")
    return free, used


def print_table(free, used):
    heading = ["Region"] + ROLES + ["Total"]
    lines = []
    for region in (name for row in REGIONS for name in row):
        counts = [free[region][role] for role in ROLES]
        lines.append([region] + counts + [sum(counts)])
    totals = [sum(free[region][role] for region in free) for role in ROLES]
    lines.append(["all regions"] + totals + [sum(totals)])
    taken = [used[role] for role in ROLES]
    lines.append(["taken"] + taken + [sum(taken)])

    def text(value):
        return f"{value:,}" if isinstance(value, int) else value

    widths = [max(len(text(line[column])) for line in [heading] + lines) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(heading, widths)).rstrip())
    print(rule)
    for line in lines:
        cells = [line[0].ljust(widths[0])] + [text(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        print("  ".join(cells))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default=DEFAULT_DEF)
    parser.add_argument("--record", action="append",
                        help="a change record of the spare cells taken, as many as there are changes (none by default)")
    args = parser.parse_args()
    records = args.record or []

    try:
        report(f"reading {args.def_file}")
        units, die, rows, components = read_def(args.def_file)
        report(f"{len(components):,} components")
        box = core_box(args.def_file, units, die, rows)
        taken = {}
        for record in records:
            read_record(record, components, taken)
        free, used = count_spares(box, components, taken)
    except (SparesError, ValueError, IndexError) as error:
        report(f"FAIL: {error}")
        return 1
    print_table(free, used)
    report("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
