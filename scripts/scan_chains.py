#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.DOTALL)
REPORT_LINE = re.compile(r"scan: chain scan_in\[(\d+)\] -> scan_out\[(\d+)\] with (\d+) flops")
KEYWORDS = {"module", "endmodule", "input", "inout", "wire", "reg", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def cell_kind(master):
    if master.startswith("sg13g2_sdf"):
        return "flop"
    if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate"):
        return "buffer"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    if master.startswith("sg13g2_and2_"):
        return "and"
    if master.startswith("sg13g2_") and "gcp_" in master:
        return "gate"
    return "other"


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = set()
        self.unread = []
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.DOTALL)
        for statement in text.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        words = statement.split()
        if not words:
            return
        if words[0] == "output":
            self.read_outputs(words[1:])
            return
        if words[0] in KEYWORDS:
            return
        match = ASSIGN.match(statement)
        if match:
            target, source = net_name(match.group(1)), net_name(match.group(2))
            self.add_cell(f"assign {target}", "assign", {"A": source, "X": target})
            return
        match = STATEMENT.match(statement)
        if not match:
            self.unread.append(" ".join(words)[:80])
            return
        master, name, body = match.groups()
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(body + " ")}
        self.add_cell(net_name(name), master, connections)

    def read_outputs(self, words):
        text = " ".join(words)
        bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text)
        if bus:
            high, low, name = int(bus.group(1)), int(bus.group(2)), net_name(bus.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                self.outputs.add(f"{name}[{bit}]")
        else:
            self.outputs.add(net_name(text))

    def add_cell(self, name, master, connections):
        self.masters[name] = master
        self.pins[name] = connections
        outputs = {"Q", "Q_N", "X", "Y", "GCLK"}
        for pin, net in connections.items():
            if not net:
                continue
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def kind(self, cell):
        if self.masters[cell] == "assign":
            return "buffer"
        return cell_kind(self.masters[cell])

    # Follow buffers and inverters from a net to scan inputs and output ports
    def scan_ends(self, start):
        ends = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                ends.append(("port", net, parity))
            for cell, pin in self.loads[net]:
                kind = self.kind(cell)
                if kind == "flop" and pin == "SCD":
                    ends.append(("flop", cell, parity))
                elif kind == "buffer" and pin == "A":
                    pending.append((self.pins[cell]["X"], parity))
                elif kind == "inverter" and pin == "A":
                    pending.append((self.pins[cell]["Y"], parity ^ 1))
                elif kind == "and" and pin in ("A", "B"):
                    other = self.pins[cell]["B" if pin == "A" else "A"]
                    if self.source_port(other) == "scan_en":
                        pending.append((self.pins[cell]["X"], parity))
        return ends

    # Follow a net back through buffers to the port that drives it
    def source_port(self, net):
        for _ in range(64):
            if net not in self.driver:
                return net
            source, _pin = self.driver[net]
            if self.kind(source) != "buffer":
                return ""
            net = self.pins[source]["A"]
        return ""

    # Follow a clock pin back through buffers, inverters and clock gates to a port
    def clock_root(self, cell):
        net = self.pins[cell].get("CLK", "")
        for _ in range(64):
            if net not in self.driver:
                return net
            source, _pin = self.driver[net]
            kind = self.kind(source)
            if kind == "gate":
                net = self.pins[source]["CLK"]
            elif kind in ("buffer", "inverter"):
                net = self.pins[source]["A"]
            else:
                return f"{source}/{self.masters[source]}"
        return net


def trace_chain(netlist, index):
    flops = []
    inverted = 0
    net = f"scan_in[{index}]"
    on_chain = set()
    while True:
        ends = netlist.scan_ends(net)
        if len(ends) == 0:
            last = flops[-1] if flops else net
            return flops, inverted, None, f"breaks after {last}: its output reaches no scan input or port"
        if len(ends) > 1:
            names = ", ".join(end[1] for end in ends[:4])
            return flops, inverted, None, f"forks after {len(flops)} flops into {names}"
        kind, name, parity = ends[0]
        inverted ^= parity
        if kind == "port":
            return flops, inverted, name, None
        if name in on_chain:
            return flops, inverted, None, f"loops back to {name} after {len(flops)} flops"
        on_chain.add(name)
        flops.append(name)
        net = netlist.pins[name].get("Q", "")


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.search(line)
            if match and match.group(1) == match.group(2):
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[], metavar="FIRST[-LAST]=PORT")
    parser.add_argument("--report", help="the flow's log with its chain lengths")
    parser.add_argument("--table", required=True, help="chain table for the bench")
    parser.add_argument("--order", help="every chain's flops in shift order")
    arguments = parser.parse_args()

    print(f"trace: reading {arguments.netlist}", flush=True)
    netlist = Netlist(arguments.netlist)
    scan_flops = {cell for cell in netlist.masters if netlist.kind(cell) == "flop"}
    print(f"trace: {len(netlist.masters)} cells, {len(scan_flops)} scan flops", flush=True)

    expected_clock = {}
    for entry in arguments.clock:
        indices, port = entry.split("=")
        first, _, last = indices.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected_clock[index] = port
    expected_length = read_report(arguments.report) if arguments.report else {}

    # Trace each chain
    faults = []
    owner = {}
    rows = []
    orders = []
    for index in range(arguments.chains):
        flops, inverted, port, problem = trace_chain(netlist, index)
        length = len(flops)
        if problem:
            faults.append(f"chain {index} {problem}")
            length = 0
        elif port != f"scan_out[{index}]":
            faults.append(f"chain {index} ends on {port}")
            length = 0
        for flop in flops:
            if flop in owner:
                faults.append(f"chain {index} shares {flop} with chain {owner[flop]}")
            owner[flop] = index
        roots = sorted({netlist.clock_root(flop) for flop in flops})
        if index in expected_clock and roots != [expected_clock[index]]:
            faults.append(f"chain {index} is clocked by {', '.join(roots)}, not {expected_clock[index]}")
        if index in expected_length and length != expected_length[index]:
            faults.append(f"chain {index} has {len(flops)} flops where the flow stitched {expected_length[index]}")
        rows.append((index, length, inverted, ",".join(root.replace(" ", "_") for root in roots) or "-"))
        orders.append(flops)
        state = "traced" if length else "not traced"
        print(f"trace: chain {index} {state}, {len(flops)} flops, clock {rows[-1][3]}"
              f"{', inverted' if inverted else ''}", flush=True)

    # Refuse a netlist with statements that the reader did not understand
    if netlist.unread:
        faults.append(f"{len(netlist.unread)} statements not read, first: {netlist.unread[0]}")

    # Check that every scan flop is on a chain
    loose = sorted(scan_flops - set(owner))
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    with open(arguments.table, "w") as handle:
        for index, length, inverted, roots in rows:
            handle.write(f"{index} {length} {inverted} {roots}\n")
    if arguments.order:
        with open(arguments.order, "w") as handle:
            for index, flops in enumerate(orders):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position + 1} {flop}\n")
    for fault in faults:
        print(f"trace: fault: {fault}", flush=True)
    total = sum(row[1] for row in rows)
    if faults:
        print(f"trace: FAIL, {len(faults)} faults, {total} of {len(scan_flops)} scan flops traced")
        return 1
    print(f"trace: PASS, {arguments.chains} chains, {total} scan flops, longest {max(row[1] for row in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
