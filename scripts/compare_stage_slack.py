#!/usr/bin/env python3
"""Endpoint slacks of the flow's stages against sign-off's on the same layout"""

import argparse
import json
import statistics
import sys

SETUP_CHECKS = {"setup", "recovery", "output setup"}
HOLD_CHECKS = {"hold", "removal", "output hold"}


def signoff_slacks(path, checks):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in checks:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}:{number}: slack line with {len(fields)} fields")
            pin, slack = fields[5], float(fields[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        raise ValueError(f"{path}: no slack of {', '.join(sorted(checks))}")
    return slacks


def stage_slacks(path, side):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                raise ValueError(f"{path}:{number}: not a stage slack line")
            if fields[0] == side:
                slack = float(fields[2])
                slacks[fields[1]] = min(slack, slacks.get(fields[1], slack))
    if not slacks:
        raise ValueError(f"{path}: no {side} slacks")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def compare(label, stage, signoff, window):
    common = [pin for pin in stage if pin in signoff and signoff[pin] < window]
    only = [pin for pin in stage if pin not in signoff]
    if not common:
        raise ValueError(f"{label}: no endpoint in common under {window} ns")
    differences = [stage[pin] - signoff[pin] for pin in common]
    worst = max(common, key=lambda pin: stage[pin] - signoff[pin])
    print(f"{label:<22} {len(common):>6} {statistics.mean(differences):>+8.3f} {percentile(differences, 0.99):>+8.3f}"
          f" {max(differences):>+8.3f} {min(stage.values()):>+8.3f} {min(signoff.values()):>+8.3f} {len(only):>6}"
          f"  {worst}")


def stage_paths(path):
    paths = {}
    text = open(path).read()
    decoder = json.JSONDecoder()
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        try:
            report, position = decoder.raw_decode(text, position)
            for check in report["checks"]:
                paths[check["endpoint"]] = check
        except (json.JSONDecodeError, KeyError, TypeError) as error:
            raise ValueError(f"{path}: not a path report ({error})")
    if not paths:
        raise ValueError(f"{path}: no paths")
    return paths


def path_parts(check):
    """Slack, launch and capture clock arrival, clock to output, cell and wire delay of a path, in ns"""
    points = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check["target_clock_path"] else 0.0
    cells = wires = 0.0
    for driver, load in zip(points, points[1:]):
        delay = load["arrival"] - driver["arrival"]
        if "capacitance" in driver and driver.get("net") == load.get("net"):
            wires += delay
        else:
            cells += delay
    output = points[0]["arrival"] - launch
    return [value * 1e9 for value in (check["slack"], launch, capture, output, cells, wires)]


def compare_paths(label, stage, reference):
    print(f"{label}: stage path minus reference path, ns")
    print(f"{'endpoint':<48} {'slack':>7} {'launch':>7} {'capture':>7} {'clk-q':>7} {'cells':>7} {'wires':>7}  start")
    common = [endpoint for endpoint in stage if endpoint in reference]
    if not common:
        raise ValueError(f"{label}: no endpoint in common")
    for endpoint in common:
        parts = [a - b for a, b in zip(path_parts(stage[endpoint]), path_parts(reference[endpoint]))]
        same = "same" if stage[endpoint]["startpoint"] == reference[endpoint]["startpoint"] else "other"
        print(f"{endpoint:<48} " + " ".join(f"{part:>+7.3f}" for part in parts) + f"  {same}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-slow", help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--signoff-fast", help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--setup-window", type=float, default=2.0, help="compare setup ends under this sign-off slack")
    parser.add_argument("--hold-window", type=float, default=0.3, help="compare hold ends under this sign-off slack")
    parser.add_argument("--paths", nargs=2, action="append", default=[], metavar=("STAGE", "REFERENCE"),
                        help="path files (STAGE_PATHS of scripts/stage_slack.tcl) to split into clock, cell and wire")
    parser.add_argument("stages", nargs="*", help="NAME=TABLE from scripts/stage_slack.tcl")
    arguments = parser.parse_args()

    try:
        for stage, reference in arguments.paths:
            compare_paths(stage, stage_paths(stage), stage_paths(reference))
        if not arguments.stages:
            return 0
        if not arguments.signoff_slow or not arguments.signoff_fast:
            raise ValueError("give --signoff-slow and --signoff-fast with stage tables")
        setup = signoff_slacks(arguments.signoff_slow, SETUP_CHECKS)
        hold = signoff_slacks(arguments.signoff_fast, HOLD_CHECKS)
        print("stage slack minus sign-off slack, ns, on endpoints that both time")
        print(f"{'stage, check':<22} {'ends':>6} {'mean':>8} {'99%':>8} {'most':>8} {'stage':>8} {'signoff':>8} {'only':>6}"
              f"  endpoint of the most")
        for entry in arguments.stages:
            name, separator, table = entry.partition("=")
            if not separator:
                raise ValueError(f"{entry}: give NAME=TABLE")
            compare(f"{name} setup", stage_slacks(table, "max"), setup, arguments.setup_window)
            compare(f"{name} hold", stage_slacks(table, "min"), hold, arguments.hold_window)
    except (OSError, ValueError) as error:
        print(f"compare: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
