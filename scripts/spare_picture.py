#!/usr/bin/env python3
"""Picture of the spare groups over the block's macros, from a DEF and the kit's LEF."""

import argparse
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
ROWS = (232, 232, 232)
MACRO = (120, 120, 120)
REACH = (150, 190, 235)
GATES = (20, 70, 200)
FLOPS = (210, 30, 30)
REVISION = (20, 150, 40)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        name, master, x, y, orientation = match.groups()
        cells.append((name, master, int(x) / units, int(y) / units, orientation))
    if not cells:
        sys.exit("spare picture: no placed components in " + path)
    return die, cells


class Canvas:
    def __init__(self, width, height, scale, origin_y):
        self.width = width
        self.height = height
        self.scale = scale
        self.origin_y = origin_y
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def point(self, x, y, color):
        column = int(x * self.scale)
        row = int((self.origin_y - y) * self.scale)
        if 0 <= column < self.width and 0 <= row < self.height:
            self.pixels[row][3 * column:3 * column + 3] = bytes(color)

    def box(self, x0, y0, x1, y1, color):
        for row in range(max(0, int((self.origin_y - y1) * self.scale)), min(self.height, int((self.origin_y - y0) * self.scale) + 1)):
            first = max(0, int(x0 * self.scale))
            last = min(self.width - 1, int(x1 * self.scale))
            if last >= first:
                self.pixels[row][3 * first:3 * last + 3] = bytes(color) * (last - first + 1)

    def diamond(self, x, y, reach, color):
        steps = int(4 * reach * self.scale)
        for step in range(steps):
            offset = reach * step / steps
            for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                self.point(x + sign_x * offset, y + sign_y * (reach - offset), color)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with the macros' and cells' sizes")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--reach", type=float, default=150.0, help="reach in x plus y drawn round each group's gates")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, cells = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    canvas = Canvas(args.width, int((die[3] - die[1]) * scale) + 1, scale, die[3])
    canvas.box(die[0], die[1], die[2], die[3], ROWS)

    # Macros, then the reach of each group, then the groups and revision ties on top
    groups = {}
    revision = []
    for name, master, x, y, orientation in cells:
        if master.startswith("RM_"):
            width, height = sizes[master]
            canvas.box(x, y, x + width, y + height, MACRO)
        spare = re.match(r"spare_(\d+)_(\w+)$", name)
        if spare:
            width, height = sizes[master]
            groups.setdefault(int(spare.group(1)), []).append((spare.group(2), x, y, width, height))
        elif "u_revision" in name:
            revision.append((x, y))
    if not groups:
        sys.exit("spare picture: no spare cells in " + args.def_file)
    for members in groups.values():
        gates = [member for member in members if not member[0].startswith(("flop", "tie"))]
        left = min(member[1] for member in gates)
        right = max(member[1] + member[3] for member in gates)
        canvas.diamond((left + right) / 2, gates[0][2] + gates[0][4] / 2, args.reach, REACH)
    for members in groups.values():
        has_flops = any(member[0].startswith("flop") for member in members)
        left = min(member[1] for member in members)
        bottom = min(member[2] for member in members)
        color = FLOPS if has_flops else GATES
        canvas.box(left - 6, bottom - 6, left + 30, bottom + 14, color)
    for x, y in revision:
        canvas.box(x - 4, y - 4, x + 6, y + 8, REVISION)
    canvas.write(args.png)
    print(f"spare picture: {len(groups)} groups, {len(revision)} revision ties, {args.png}")


if __name__ == "__main__":
    main()
