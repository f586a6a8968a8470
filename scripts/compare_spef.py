#!/usr/bin/env python3
"""Parasitics against a reference extraction"""

import argparse
import os
import re
import statistics
import sys
from concurrent.futures import ProcessPoolExecutor

UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
SHOWN = 10


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Each net's total capacitance in fF, ground and coupling, by its full name, and the ports."""
    names = {}
    ports = set()
    nets = {}
    cells = {}
    unit = None
    section = None
    net = None
    total = 0.0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]

            # Header, name map and ports
            if net is None:
                if keyword == "*C_UNIT":
                    if len(words) != 3 or words[2].upper() not in UNITS_FF:
                        raise ValueError(f"{path}:{number}: unreadable '{line.strip()}'")
                    try:
                        unit = float(words[1]) * UNITS_FF[words[2].upper()]
                    except ValueError:
                        raise ValueError(f"{path}:{number}: unreadable '{line.strip()}'") from None
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif keyword == "*D_NET":
                    if unit is None:
                        raise ValueError(f"{path}:{number}: a net before any *C_UNIT")
                    net = unescape(names.get(words[1], words[1]))
                    if net in nets:
                        raise ValueError(f"{path}:{number}: net {net} twice")
                    total = 0.0
                    cells[net] = False
                    section = "*D_NET"
                elif section == "*NAME_MAP" and len(words) == 2 and re.fullmatch(r"\*\d+", keyword):
                    names[keyword] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports.add(unescape(names.get(keyword, keyword)))
                elif keyword.startswith("*"):
                    section = None
                else:
                    raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
                continue

            # Sections of a net
            if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                nets[net] = total * unit
                net = None
                section = None
            elif section == "*CONN" and keyword == "*I":
                cells[net] = True
            elif section == "*CAP":
                try:
                    if len(words) not in (3, 4):
                        raise ValueError
                    total += float(words[-1])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable capacitance '{line.strip()}'") from None
    if net is not None:
        raise ValueError(f"{path}: the file ends inside net {net}")
    if unit is None or not nets:
        raise ValueError(f"{path}: no *C_UNIT or no nets")
    return {"nets": nets, "cells": cells, "ports": ports}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Compare each net's total capacitance with a reference extraction")
    parser.add_argument("--bound-pct", type=float, required=True, help="bound of a net, share of the reference")
    parser.add_argument("--floor-ff", type=float, required=True, help="least bound of a net in fF")
    parser.add_argument("--total-pct", type=float, required=True, help="bound of the sum over all nets")
    parser.add_argument("--spread-pct", type=float, required=True,
                        help="bound of the 99th percentile of the nets whose bound is a share")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report", required=True)
    parser.add_argument("pairs", nargs="+", help="CORNER=CHECKED.spef=REFERENCE.spef")
    options = parser.parse_args()

    # Read every file, each in a process of its own
    pairs = [pair.split("=") for pair in options.pairs]
    if any(len(pair) != 3 for pair in pairs):
        print("spef: FAIL  each pair must be CORNER=CHECKED.spef=REFERENCE.spef")
        return 1
    paths = sorted({path for _, checked, reference in pairs for path in (checked, reference)})
    parsed = {}
    with ProcessPoolExecutor(max_workers=options.threads) as pool:
        jobs = {}
        for path in paths:
            if not os.path.isfile(path):
                parsed[path] = f"no file {path}"
                continue
            print(f"spef: reading {path}", flush=True)
            jobs[path] = pool.submit(read_spef, path)
        for path, job in jobs.items():
            try:
                parsed[path] = job.result()
            except (OSError, ValueError) as error:
                parsed[path] = str(error)

    failures = 0
    rows = []
    for corner, checked_path, reference_path in pairs:
        checked, reference = parsed[checked_path], parsed[reference_path]
        unread = [text for text in (checked, reference) if isinstance(text, str)]
        if unread:
            for text in unread:
                print(f"spef: {corner}: FAIL  cannot read the inputs: {text}")
            failures += 1
            continue
        print(f"spef: {corner}: {checked_path} against {reference_path}")

        # Compare the sets of nets
        # An extractor may write a port that reaches no cell as a net of its own or leave it out, so such a net
        # is excused when the other file lists it as a port.
        missing = 0
        excused = 0
        for one, other, where in ((reference, checked, "the checked file"), (checked, reference, "the reference")):
            for net in sorted(set(one["nets"]) - set(other["nets"])):
                if net in other["ports"] and net in one["ports"] and not one["cells"][net]:
                    excused += 1
                    print(f"spef: {corner}: excused  port {net} reaches no cell and has no net in {where}")
                    rows.append([corner, net, "", "", "", "", "", "port without cells, no net in " + where])
                    continue
                missing += 1
                if missing <= SHOWN:
                    print(f"spef: {corner}: FAIL  net {net} is missing in {where}")
                rows.append([corner, net, "", "", "", "", "", "missing in " + where])
        if missing > SHOWN:
            print(f"spef: {corner}: {missing - SHOWN} more missing nets in the report")

        # Compare each net's total capacitance
        over = 0
        relative = []
        large = []
        share_above = options.floor_ff / (options.bound_pct / 100) if options.bound_pct > 0 else float("inf")
        worst = None
        common = sorted(set(checked["nets"]) & set(reference["nets"]))
        for net in common:
            checked_ff, reference_ff = checked["nets"][net], reference["nets"][net]
            difference = checked_ff - reference_ff
            bound = max(options.floor_ff, options.bound_pct / 100 * reference_ff)
            status = "pass" if abs(difference) <= bound else "FAIL"
            if reference_ff > 0:
                relative.append(difference / reference_ff)
            if reference_ff > share_above:
                large.append(abs(difference) / reference_ff)
            if status == "FAIL":
                over += 1
                if over <= SHOWN:
                    print(f"spef: {corner}: FAIL  {net}: {checked_ff:.3f} fF against {reference_ff:.3f} fF,"
                          f" bound {bound:.3f} fF")
            rows.append([corner, net, f"{checked_ff:.4f}", f"{reference_ff:.4f}", f"{difference:+.4f}",
                         f"{difference / reference_ff * 100:+.2f}" if reference_ff else "", f"{bound:.4f}", status])
            entry = (abs(difference) / bound, net, checked_ff, reference_ff)
            if worst is None or entry[0] > worst[0]:
                worst = entry
        if over > SHOWN:
            print(f"spef: {corner}: {over - SHOWN} more nets over the bound in the report")

        # Compare the sums over all nets
        checked_sum = sum(checked["nets"][net] for net in common)
        reference_sum = sum(reference["nets"][net] for net in common)
        total_difference = (checked_sum - reference_sum) / reference_sum * 100 if reference_sum else float("inf")
        total_over = abs(total_difference) > options.total_pct
        if total_over:
            print(f"spef: {corner}: FAIL  sum over all nets {checked_sum / 1000:.3f} pF against"
                  f" {reference_sum / 1000:.3f} pF ({total_difference:+.2f}%), bound {options.total_pct:g}%")

        # Report the spread, then the verdict
        if relative:
            sizes = [abs(value) for value in relative]
            print(f"spef: {corner}: difference of all nets: median {statistics.median(relative) * 100:+.2f}%,"
                  f" absolute median {statistics.median(sizes) * 100:.2f}%,"
                  f" 99th percentile {percentile(sizes, 0.99) * 100:.2f}%")
        if large:
            print(f"spef: {corner}: difference of the {len(large)} nets over {share_above:.1f} fF: absolute median"
                  f" {statistics.median(large) * 100:.2f}%, 99th percentile {percentile(large, 0.99) * 100:.2f}%,"
                  f" largest {max(large) * 100:.2f}%")
        print(f"spef: {corner}: sum over all nets {checked_sum / 1000:.3f} pF against {reference_sum / 1000:.3f} pF"
              f" ({total_difference:+.2f}%)")
        spread_over = bool(large) and percentile(large, 0.99) * 100 > options.spread_pct
        if spread_over:
            print(f"spef: {corner}: FAIL  99th percentile of the nets over {share_above:.1f} fF"
                  f" {percentile(large, 0.99) * 100:.2f}%, bound {options.spread_pct:g}%")
        result = "pass" if common and not over and not missing and not total_over and not spread_over else "FAIL"
        text = f"{len(common)} nets compared, {over} over the bound, {missing} missing, {excused} excused"
        if worst:
            ratio, net, checked_ff, reference_ff = worst
            text += (f"; worst {net}: {checked_ff:.3f} fF against {reference_ff:.3f} fF"
                     f" ({checked_ff - reference_ff:+.3f} fF, {ratio:.2f} of its bound)")
        print(f"spef: {corner}: {result}  {text}", flush=True)
        failures += over + missing + int(total_over) + int(spread_over) + (0 if common else 1)

    with open(options.report, "w") as report:
        report.write("\t".join(["corner", "net", "checked_ff", "reference_ff", "difference_ff", "difference_pct",
                                "bound_ff", "status"]) + "\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
    if failures:
        print(f"spef: FAIL, {failures} problems, report {options.report}")
        return 1
    print(f"spef: PASS, every net within {options.bound_pct:g}% or {options.floor_ff:g} fF, their 99th percentile"
          f" within {options.spread_pct:g}% and the sum within {options.total_pct:g}%, report {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
