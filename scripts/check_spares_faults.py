#!/usr/bin/env python3
"""Fault test of the spare cell check"""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py")
COMPONENT = re.compile(r"^(\s*-\s+(spare_(\d+)_\w+)\s+\S+\s+\+\s+FIXED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")


class PlantError(Exception):
    pass


def say(text):
    print(f"faults: {text}", flush=True)


def plan_groups(path):
    groups = {}
    with open(path) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if match:
                groups.setdefault(int(match.group(3)), []).append(match.group(2))
    if not groups:
        raise PlantError(f"no spare cells in {path}")
    return groups


def def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
    raise PlantError(f"no UNITS DISTANCE MICRONS in {path}")


# Copy a DEF with the cells of a group moved in x, or left out
def write_def(source, target, group, shift=None):
    prefix = f"spare_{group}_"
    changed = 0
    with open(source) as reading, open(target, "w") as writing:
        section = None
        for line in reading:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            match = COMPONENT.match(line) if section == "COMPONENTS" else None
            if match and match.group(2).startswith(prefix):
                changed += 1
                if shift is None:
                    continue
                line = f"{match.group(1)}{int(match.group(4)) + shift}{match.group(5)}\n"
            elif shift is None and section == "NETS":
                line = re.sub(r"\(\s*" + prefix + r"\w+\s+\w+\s*\)\s*", "", line)
            writing.write(line)
    if not changed:
        raise PlantError(f"no cell of spare_{group} in {source}")
    if shift is None:
        with open(target) as handle:
            text = handle.read()
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - changed} ;",
                      text, count=1, flags=re.MULTILINE)
        with open(target, "w") as handle:
            handle.write(text)
    return changed


def instance(text, name):
    match = re.search(r"^[ \t]*\w+[ \t]+" + re.escape(name) + r"[ \t]*\(.*?\);[ \t]*\n", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise PlantError(f"no instance {name} in the netlist")
    return match


# Copy the netlist without a group's cells
def remove_group(text, names):
    for name in names:
        match = instance(text, name)
        text = text[:match.start()] + text[match.end():]
    return text


# Take a flop off its chain: join the nets on either side of it and leave its scan input and output open
def unchain(text, flop):
    match = instance(text, flop)
    statement = match.group(0)
    found = {}
    for pin in ("SCD", "Q"):
        pin_match = re.search(r"\." + pin + r"\((\\\S+\s|[^()]*?)\s*\)", statement)
        if not pin_match or not pin_match.group(1).strip():
            raise PlantError(f"{flop} has no {pin} net")
        found[pin] = pin_match
    scan_in, output = found["SCD"].group(1), found["Q"].group(1)
    statement = statement.replace(found["SCD"].group(0), f".SCD({flop}_fault_open)")
    statement = statement.replace(found["Q"].group(0), f".Q({flop}_fault_q)")
    text = text[:match.start()] + statement + text[match.end():]
    end = text.rindex("endmodule")
    return text[:end] + f" assign {output} = {scan_in};\n" + text[end:]


def run_check(plan, layout, netlist, options, log):
    result = subprocess.run([sys.executable, CHECK, plan, layout, netlist, *options],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("spares: FAIL  ")]
    summary = lines[-1] if lines else "no output"
    return result.returncode, failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("layout")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the faulty copies and logs")
    arguments, options = parser.parse_known_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Check the layout as it stands, for reference
    status, failures, summary = run_check(arguments.plan, arguments.layout, arguments.netlist, options,
                                          os.path.join(arguments.out, "unchanged.log"))
    say(f"unchanged layout: {summary}")
    for line in failures:
        say(f"  {line}")

    try:
        groups = plan_groups(arguments.plan)
        numbers = sorted(groups)
        flop_groups = [group for group in numbers if f"spare_{group}_flop0" in groups[group]]
        if len(numbers) < 2 or not flop_groups:
            raise PlantError("the plan needs two groups and one with flops")
        with open(arguments.netlist) as handle:
            netlist = handle.read()

        moved = flop_groups[0]
        removed = next(group for group in numbers if group != moved)
        flop = f"spare_{flop_groups[-1]}_flop0"
        faults = []

        # Move a group by 21 sites
        folder = os.path.join(arguments.out, "moved")
        os.makedirs(folder, exist_ok=True)
        shift = round(10.08 * def_units(arguments.layout))
        count = write_def(arguments.layout, os.path.join(folder, "layout.def"), moved, shift=shift)
        faults.append((f"spare_{moved} moved 10.08 um east ({count} cells)", folder, arguments.netlist,
                       f"differ, spare_{moved}_"))

        # Remove a group
        folder = os.path.join(arguments.out, "removed")
        os.makedirs(folder, exist_ok=True)
        count = write_def(arguments.layout, os.path.join(folder, "layout.def"), removed)
        with open(os.path.join(folder, "layout.v"), "w") as handle:
            handle.write(remove_group(netlist, groups[removed]))
        faults.append((f"spare_{removed} removed ({count} cells)", folder, os.path.join(folder, "layout.v"),
                       f"missing spare_{removed}_"))

        # Take a flop off its chain
        folder = os.path.join(arguments.out, "unchained")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "layout.v"), "w") as handle:
            handle.write(unchain(netlist, flop))
        if os.path.lexists(os.path.join(folder, "layout.def")):
            os.remove(os.path.join(folder, "layout.def"))
        os.symlink(os.path.abspath(arguments.layout), os.path.join(folder, "layout.def"))
        faults.append((f"{flop} taken off its scan chain", folder, os.path.join(folder, "layout.v"),
                       f"on none: {flop}"))
    except (PlantError, OSError) as error:
        say(f"FAIL, cannot plant the faults: {error}")
        return 1

    # Check each faulty copy, which must fail with the fault named
    missed = 0
    for label, folder, netlist_path, expected in faults:
        say(f"planted: {label}")
        status, failures, summary = run_check(arguments.plan, os.path.join(folder, "layout.def"), netlist_path,
                                              options, os.path.join(folder, "check.log"))
        for line in failures + [summary]:
            say(f"  {line}")
        found = status != 0 and any(expected in line for line in failures)
        say(f"{'found' if found else 'MISSED'}: {label}")
        missed += not found
    if missed:
        say(f"FAIL, the check missed {missed} of {len(faults)} faults")
        return 1
    say(f"PASS, the check failed on each of {len(faults)} faults, logs in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
