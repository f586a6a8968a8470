#!/usr/bin/env python3
"""Point a copy's design descriptions at the copy's own files."""

import argparse
import json
import os
import sys


def rebase(path, copy):
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        sys.exit(f"eco_designs: {moved} is missing from the copy")
    return moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="copy's root, relative to the project's root")
    parser.add_argument("designs", nargs="+", help="design names, as in designs/NAME.json")
    arguments = parser.parse_args()

    for name in arguments.designs:
        path = os.path.join(arguments.copy, "designs", f"{name}.json")
        with open(path) as stream:
            design = json.load(stream)

        # Move the sources, the bench, the specification and the model into the copy
        design["files"] = [rebase(item, arguments.copy) for item in design["files"]]
        design["inc"] = [rebase(item, arguments.copy) for item in design["inc"]]
        bench = design["bench"]
        for key in ("files", "inc", "data"):
            bench[key] = [rebase(item, arguments.copy) for item in bench.get(key, [])]
        for key in ("spec", "model"):
            if design.get(key):
                design[key] = rebase(design[key], arguments.copy)

        # Flow settings and constraints are not part of the copy
        with open(path, "w") as stream:
            json.dump(design, stream, indent=2)
            stream.write("\n")
        print(f"eco_designs: {path} names {len(design['files'])} sources and {len(bench['plusargs'])} runs "
              f"under {arguments.copy}")


if __name__ == "__main__":
    main()
