#!/usr/bin/env python3
"""Picture of the BIST registers, pattern buffers and controller registers over the block's macros"""

import argparse
import re
import sys

from spare_picture import Canvas, macro_sizes, read_def

ROWS = (232, 232, 232)
MACRO = (120, 120, 120)
WRAPPER = (20, 70, 200)
BUFFER = (20, 150, 40)
CONTROLLER = (210, 30, 30)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="a LEF with the macros' and cells' sizes")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--controller", default="u_mbist", help="instance path of the controller")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, cells = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    canvas = Canvas(args.width, int((die[3] - die[1]) * scale) + 1, scale, die[3])
    canvas.box(die[0], die[1], die[2], die[3], ROWS)

    # Sort the cells: a wrapper's BIST registers are named bist_ beside the macro's own instance
    macros = {}
    wrappers = {}
    buffers = []
    controller = []
    for name, master, x, y, orientation in cells:
        plain = name.replace("\\", "")
        if master.startswith("RM_"):
            width, height = sizes[master]
            macros[plain.rsplit(".", 1)[0]] = (x, y, x + width, y + height)
            canvas.box(x, y, x + width, y + height, MACRO)
        elif plain.startswith(args.controller + ".") and re.match(r"sg13g2_s?df", master):
            controller.append((x, y))
        elif plain.startswith("bist_pattern"):
            buffers.append((x, y))
        else:
            match = re.match(r"(.+)\.bist_", plain)
            if match and re.match(r"sg13g2_s?df", master):
                wrappers.setdefault(match.group(1), []).append((x, y))
    wrappers = {path: places for path, places in wrappers.items() if path in macros}
    if not wrappers:
        sys.exit("bist picture: no BIST registers in " + args.def_file)

    # Cells on top, each drawn larger than it is so that it shows at this scale
    for places in wrappers.values():
        for x, y in places:
            canvas.box(x - 2, y - 2, x + 14, y + 6, WRAPPER)
    for x, y in buffers:
        canvas.box(x - 2, y - 2, x + 8, y + 6, BUFFER)
    for x, y in controller:
        canvas.box(x - 2, y - 2, x + 10, y + 6, CONTROLLER)
    canvas.write(args.png)

    # Where the registers stand
    for path, places in sorted(wrappers.items()):
        xs = [x for x, y in places]
        ys = [y for x, y in places]
        macro = macros.get(path)
        edge = ""
        if macro and max(ys) < macro[1]:
            edge = f", {macro[1] - max(ys):.1f} to {macro[1] - min(ys):.1f} um below the macro"
        elif macro and min(ys) > macro[3]:
            edge = f", {min(ys) - macro[3]:.1f} to {max(ys) - macro[3]:.1f} um above the macro"
        print(f"bist picture: {path}: {len(places)} registers, x {min(xs):.1f} to {max(xs):.1f} um{edge}")
    if controller:
        xs = [x for x, y in controller]
        ys = [y for x, y in controller]
        print(f"bist picture: {args.controller}: {len(controller)} registers, centre ({sum(xs) / len(xs):.1f}, "
              f"{sum(ys) / len(ys):.1f}) um, x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um")
    print(f"bist picture: {len(buffers)} pattern buffers, {args.png}")


if __name__ == "__main__":
    main()
