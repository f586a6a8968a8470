#!/usr/bin/env python3
"""Endpoint slacks of the flow's stages against sign-off's on the same layout"""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-slow", required=True, help="sign-off's sta.tsv at the slow corner")
    parser.add_argument("--signoff-fast", required=True, help="sign-off's sta.tsv at the fast corner")
    parser.add_argument("--setup-window", type=float, default=2.0, help="compare setup ends under this sign-off slack")
    parser.add_argument("--hold-window", type=float, default=0.3, help="compare hold ends under this sign-off slack")
    parser.add_argument("stages", nargs="+", help="NAME=TABLE from scripts/stage_slack.tcl")
    arguments = parser.parse_args()

    try:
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
