#!/usr/bin/env python3
"""Spare cell check of a layout"""

import argparse
import os
import re
import sys
from collections import defaultdict

from scan_chains import Netlist, trace_chain

# Cells of a group by role, as the floorplan makes them
GATE_ROLES = {
    "inv": "sg13g2_inv_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "xnor": "sg13g2_xnor2_1",
    "mux": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_4",
}
TIE_ROLES = {"tie0": "sg13g2_tielo", "tie1": "sg13g2_tielo"}
FLOP_ROLES = {"flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1"}
ROLES = {**TIE_ROLES, **GATE_ROLES, **FLOP_ROLES}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_LOADS_MAX = 8

# Cells that the distance rule and the share leave aside
ASIDE_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
ASIDE_MASTERS = re.compile(r"^sg13g2_(fill|decap)_\d+$|^sg13g2_antennanp$|tap", re.IGNORECASE)

CLOCK_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
REVISION_TIE = re.compile(r"^u_ring_node\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
REVISION_MASTERS = {"high": "sg13g2_tiehi", "low": "sg13g2_tielo"}
RESET_STAGE = "u_reset_sync.stage2"

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


def report(text):
    print(f"spares: {text}", flush=True)


# LEF macros: size, class and pin directions
def read_lef(path, macros):
    macro = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] in macros and macros[words[1]] is macro:
                    macro = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE" and len(words) > 1:
                macro["pins"][pin]["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))


def default_lefs():
    if not os.environ.get("PDK_ROOT"):
        raise CheckError("PDK_ROOT is not set, and no --lef was given")
    return [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")]


def sram_lef(master):
    return os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lef", master + ".lef")


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


# DEF components: master, status, location in DEF units and orientation
def read_def(path):
    components = {}
    units = None
    declared = None
    statement = []
    section = False
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            for word in words:
                statement.append(word)
                if word == ";":
                    name, component = read_component(statement, path, number)
                    if name in components:
                        raise CheckError(f"{path}:{number}: component {name} appears twice")
                    components[name] = component
                    statement = []
        else:
            if declared is None:
                raise CheckError(f"{path}: no COMPONENTS section")
            raise CheckError(f"{path}: COMPONENTS section not closed")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if statement:
        raise CheckError(f"{path}: component statement without its ';': {' '.join(statement[:6])}")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    return components, units


def read_component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{path}:{number}: cannot read component: {' '.join(words[:8])}")
    name, master = def_name(words[1]), words[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    try:
        while words[index] != ";":
            index = read_attribute(words, index, component, name, path, number)
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: cannot read component {name}")
    return name, component


def read_attribute(words, index, component, name, path, number):
    if words[index] != "+":
        raise CheckError(f"{path}:{number}: component {name} has {words[index]!r} where '+' was due")
    keyword = words[index + 1]
    if keyword in ("PLACED", "FIXED", "COVER"):
        if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
            raise CheckError(f"{path}:{number}: cannot read the location of {name}")
        component.update(status=keyword, x=int(words[index + 3]), y=int(words[index + 4]), orient=words[index + 6])
        return index + 7
    if keyword == "UNPLACED":
        return index + 2
    if keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
        return index + 3
    raise CheckError(f"{path}:{number}: component {name} has an attribute {keyword} that is not read")


def input_ports(path):
    ports = set()
    with open(path) as handle:
        text = handle.read()
    for high, low, name in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.MULTILINE):
        name = name.lstrip("\\")
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    return ports


class Layout:
    def __init__(self, def_path, netlist_path, lefs):
        report(f"reading {def_path}")
        self.components, self.units = read_def(def_path)
        report(f"reading {netlist_path}")
        try:
            self.netlist = Netlist(netlist_path)
            self.ports = input_ports(netlist_path)
        except OSError as error:
            raise CheckError(f"cannot read {netlist_path}: {error.strerror}")
        if self.netlist.unread:
            raise CheckError(f"{netlist_path}: {len(self.netlist.unread)} statements not read, "
                             f"first: {self.netlist.unread[0]}")
        if not self.netlist.masters:
            raise CheckError(f"{netlist_path}: no cells")
        self.macros = lefs
        for master in sorted({component["master"] for component in self.components.values()}
                             | set(self.netlist.masters.values()) - {"assign"}):
            if master not in self.macros and os.path.exists(sram_lef(master)):
                read_lef(sram_lef(master), self.macros)
            if master not in self.macros:
                raise CheckError(f"no LEF view of {master}")
        self.connect()

    # Drivers and loads of every net, by the LEF direction of each pin
    def connect(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for cell, pins in self.netlist.pins.items():
            master = self.netlist.masters[cell]
            for pin, net in self.pin_bits(cell, master, pins):
                if not net:
                    continue
                if master == "assign":
                    direction = "OUTPUT" if pin == "X" else "INPUT"
                else:
                    lef_pin = self.macros[master]["pins"].get(pin)
                    if lef_pin is None:
                        raise CheckError(f"{cell} ({master}) has no pin {pin}")
                    if lef_pin["use"] in ("POWER", "GROUND"):
                        continue
                    direction = lef_pin["direction"]
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers[net].append((cell, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads[net].append((cell, pin))
        for port in self.ports:
            self.drivers[port].append(("port", port))

    # Split a bus connection, most significant bit first, into bit pins
    def pin_bits(self, cell, master, pins):
        for pin, net in pins.items():
            if not net.startswith("{"):
                yield pin, net
                continue
            if not net.endswith("}"):
                raise CheckError(f"{cell} ({master}) pin {pin}: cannot read {net[:40]}")
            bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
            bit_pin = re.compile(re.escape(pin) + r"\[\d+\]")
            width = sum(1 for name in self.macros[master]["pins"] if bit_pin.fullmatch(name))
            if width != len(bits):
                raise CheckError(f"{cell} ({master}) pin {pin} has {len(bits)} bits, its view {width}")
            for index, bit in enumerate(bits):
                if not re.match(r"\d+'", bit):
                    yield f"{pin}[{width - 1 - index}]", bit

    def inputs(self, cell):
        master = self.macros[self.netlist.masters[cell]]
        return sorted(pin for pin, view in master["pins"].items()
                      if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND"))

    def outputs(self, cell):
        master = self.macros[self.netlist.masters[cell]]
        return sorted(pin for pin, view in master["pins"].items() if view["direction"] == "OUTPUT")

    def is_buffer(self, cell, pattern=BUFFER):
        return self.netlist.masters[cell] == "assign" or bool(pattern.match(self.netlist.masters[cell]))

    # Follow a net back through buffers: the first net whose driver is no buffer, the buffers passed, or a fault
    def source(self, net, pattern=BUFFER):
        buffers = 0
        for _ in range(256):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return net, buffers, f"net {net} has {len(drivers)} drivers"
            cell, _pin = drivers[0]
            if cell == "port" or not self.is_buffer(cell, pattern):
                return net, buffers, None
            net = self.netlist.pins[cell].get("A", "")
            buffers += 1
        return net, buffers, f"more than 256 buffers before {net}"

    # Nets reached from a net forward through buffers
    def buffer_tree(self, net):
        nets = {net}
        pending = [net]
        while pending:
            for cell, pin in self.loads[pending.pop()]:
                if self.is_buffer(cell) and pin == "A":
                    output = self.netlist.pins[cell].get("X", "")
                    if output and output not in nets:
                        nets.add(output)
                        pending.append(output)
        return nets

    def is_aside(self, master):
        view = self.macros[master]
        words = view["class"].split()
        return bool(ASIDE_MASTERS.search(master)) or (len(words) > 1 and words[1] in ASIDE_CLASSES)

    def is_standard_cell(self, master):
        return self.macros[master]["class"].split()[:1] == ["CORE"]

    def center(self, name):
        component = self.components[name]
        width, height = self.macros[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] / self.units + width / 2, component["y"] / self.units + height / 2


# Spare cells of the plan by group, with their checks of structure
def read_plan(plan, results):
    groups = defaultdict(dict)
    for name, component in plan.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, role = int(match.group(1)), match.group(2)
        if role not in ROLES:
            results.fail(f"plan has {name}, of no known role")
            continue
        groups[group][role] = name
        if component["master"] != ROLES[role]:
            results.fail(f"plan has {name} as {component['master']}, not {ROLES[role]}")
        if component["status"] != "FIXED":
            results.fail(f"plan has {name} {component['status']}, not FIXED")
    incomplete = []
    for group, roles in sorted(groups.items()):
        wanted = set(TIE_ROLES) | set(GATE_ROLES)
        if set(FLOP_ROLES) & set(roles):
            wanted |= set(FLOP_ROLES)
        if set(roles) != wanted:
            incomplete.append(f"spare_{group} lacks {', '.join(sorted(wanted - set(roles)))}")
    if not groups:
        raise CheckError("the plan has no spare cells")
    cells = sum(len(roles) for roles in groups.values())
    flop_groups = sum(1 for roles in groups.values() if "flop0" in roles)
    results.check(not incomplete, f"plan: {len(groups)} groups, {flop_groups} with flops, {cells} cells"
                  + (f"; {len(incomplete)} incomplete, first {incomplete[0]}" if incomplete else ""))
    return groups


class Results:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, ok, text):
        if ok:
            self.checks += 1
            report(f"pass  {text}")
        else:
            self.fail(text)

    def fail(self, text):
        self.checks += 1
        report(f"FAIL  {text}")
        self.failures.append(text)


def faults_text(faults):
    return f"; {len(faults)} fault{'s' if len(faults) > 1 else ''}: {first(faults)}" if faults else ""


def first(items, count=3):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


# Every cell of the plan in the layout as planned, and no other
def check_presence(plan, layout, groups, results):
    planned = {name for roles in groups.values() for name in roles.values()}
    missing = sorted(name for name in planned if name not in layout.components)
    results.check(not missing, f"{len(planned) - len(missing)} of {len(planned)} planned spare cells in the layout"
                  + (f", missing {first(missing)}" if missing else ""))
    moved = []
    for name in sorted(planned - set(missing)):
        want, have = plan.components[name], layout.components[name]
        for field in ("master", "x", "y", "orient"):
            if want[field] != have[field]:
                if field in ("x", "y") and have[field] is not None:
                    moved.append(f"{name} {field} {have[field] / layout.units:.2f} um where the plan has "
                                 f"{want[field] / layout.units:.2f} um")
                else:
                    moved.append(f"{name} {field} {have[field]} where the plan has {want[field]}")
                break
    results.check(not moved, "spare cells keep the plan's master, location and orientation"
                  + (f": {len(moved)} differ, {first(moved)}" if moved else ""))
    loose = [f"{name} {layout.components[name]['status']}" for name in sorted(planned - set(missing))
             if layout.components[name]["status"] != "FIXED"]
    results.check(not loose, "spare cells FIXED" + (f": {len(loose)} are not, {first(loose)}" if loose else ""))
    extra = [name for name in layout.components if SPARE_NAME.match(name) and name not in planned]
    results.check(not extra, "no spare cell outside the plan" + (f": {len(extra)}, {first(extra)}" if extra else ""))

    # Netlist against the DEF
    in_netlist = {name for name in layout.netlist.masters if name.startswith("spare_")}
    in_def = {name for name in layout.components if name.startswith("spare_")}
    differ = sorted((in_netlist ^ in_def)
                    | {name for name in in_netlist & in_def
                       if layout.netlist.masters[name] != layout.components[name]["master"]})
    results.check(not differ, f"netlist and DEF hold the same {len(in_def)} spare cells"
                  + (f": {len(differ)} differ, {first(differ)}" if differ else ""))
    return (planned - set(missing)) & in_netlist


# Gate inputs and flop data pins on the group's own ties, gate outputs open
def check_ties(layout, groups, present, results):
    faults = []
    tied = 0
    for group, roles in sorted(groups.items()):
        ties = {roles[role] for role in TIE_ROLES}
        members = set(roles.values())
        for role in TIE_ROLES:
            tie = roles[role]
            if tie not in present:
                continue
            outputs = layout.outputs(tie)
            net = layout.netlist.pins[tie].get(outputs[0], "") if len(outputs) == 1 else ""
            if not net:
                faults.append(f"{tie} drives no net")
                continue
            loads = layout.loads[net]
            outside = [f"{cell}/{pin}" for cell, pin in loads if cell not in members]
            if len(loads) > TIE_LOADS_MAX:
                faults.append(f"{tie} drives {len(loads)} pins, over {TIE_LOADS_MAX}")
            if outside:
                faults.append(f"{tie} drives {first(outside, 2)}, outside its group")
        for role, cell in sorted(roles.items()):
            if cell not in present or role in TIE_ROLES:
                continue
            pins = ["D"] if role in FLOP_ROLES else layout.inputs(cell)
            for pin in pins:
                net = layout.netlist.pins[cell].get(pin, "")
                drivers = layout.drivers.get(net, []) if net else []
                if len(drivers) != 1 or drivers[0][0] not in ties:
                    source = first(f"{driver}/{driver_pin}" for driver, driver_pin in drivers) or "nothing"
                    faults.append(f"{cell}/{pin} on {net or 'no net'}, driven by {source}")
                else:
                    tied += 1
            if role in GATE_ROLES:
                for pin in layout.outputs(cell):
                    net = layout.netlist.pins[cell].get(pin, "")
                    if net and layout.loads[net]:
                        faults.append(f"{cell}/{pin} drives {len(layout.loads[net])} pins, not open")
    results.check(not faults, f"{tied} spare inputs on their own group's ties, gate outputs open"
                  + faults_text(faults))


# The compute reset: the net after the synchronizer's last stage that reaches reset pins through buffers.
# Synthesis may put up to two pairs of inverters between the bypass multiplexer and that net, with buffers
# of the layout between them; the net is then the output of the last inverter of a pair.
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
RESET_INVERTERS = 4


def compute_reset_net(layout):
    stages = [cell for cell in layout.netlist.masters if cell.startswith(RESET_STAGE)
              and "Q" in layout.netlist.pins[cell]]
    if len(stages) != 1:
        raise CheckError(f"{len(stages)} registers named {RESET_STAGE}*, not one")

    def reaches_reset(net):
        return any(load_pin == "RESET_B" for tree_net in layout.buffer_tree(net)
                   for _load, load_pin in layout.loads[tree_net])

    # Outputs of the inverters that the buffer tree of a net reaches
    def inverted(net):
        return [layout.netlist.pins[cell].get("Y", "") for tree_net in layout.buffer_tree(net)
                for cell, pin in layout.loads[tree_net]
                if pin == "A" and INVERTER.match(layout.netlist.masters[cell])]

    candidates = set()
    for net in layout.buffer_tree(layout.netlist.pins[stages[0]]["Q"]):
        for cell, _pin in layout.loads[net]:
            if layout.is_buffer(cell) or "Q" in layout.netlist.pins[cell]:
                continue
            for pin in layout.outputs(cell):
                output = layout.netlist.pins[cell].get(pin, "")
                level = [output] if output else []
                for inverters in range(RESET_INVERTERS + 1):
                    if inverters % 2 == 0:
                        candidates.update(net for net in level if reaches_reset(net))
                    level = [after for before in level for after in inverted(before) if after]
    if len(candidates) != 1:
        raise CheckError(f"{len(candidates)} nets after {stages[0]} reach reset pins, not one")
    return candidates.pop()


# Clock, reset and scan enable of every spare flop through buffers alone, and the flop on a chain
def check_flops(layout, groups, present, chains, results):
    flops = sorted(cell for roles in groups.values() for role, cell in roles.items()
                   if role in FLOP_ROLES and cell in present)
    reset = compute_reset_net(layout)
    report(f"compute reset net {reset}")
    # The clock passes clock tree buffers alone, the others may pass delay cells of the hold repair too
    wanted = {"CLK": ("clk", "clock", CLOCK_BUFFER), "RESET_B": (reset, "compute reset", BUFFER),
              "SCE": ("scan_en", "scan enable", BUFFER)}
    for pin, (root, label, pattern) in wanted.items():
        faults = []
        depths = []
        for flop in flops:
            net, buffers, problem = layout.source(layout.netlist.pins[flop].get(pin, ""), pattern)
            if problem is None and net != root:
                driver = layout.drivers[net][0][0]
                if driver == "port":
                    problem = f"reaches the port {net}"
                else:
                    master = layout.netlist.masters[driver]
                    kind = "a clock gate" if CLOCK_GATE.match(master) else master
                    problem = f"reaches {net}, driven by {driver} ({kind})"
            if problem:
                faults.append(f"{flop}/{pin} {problem}")
            else:
                depths.append(buffers)
        span = f"{min(depths)} to {max(depths)}" if depths else "no"
        results.check(not faults, f"{label} {root} reaches {len(depths)} of {len(flops)} spare flops' {pin} "
                      f"through {span} buffers" + faults_text(faults))

    # Trace the chains
    owner = {}
    for index in range(chains):
        chain, _inverted, port, problem = trace_chain(layout.netlist, index)
        if problem or port != f"scan_out[{index}]":
            results.fail(f"chain {index} {problem or f'ends on {port}'}")
        for flop in chain:
            owner[flop] = index
        report(f"chain {index}: {len(chain)} flops, {sum(1 for flop in chain if flop in flops)} spare")
    off = [flop for flop in flops if flop not in owner]
    results.check(not off, f"{len(flops) - len(off)} of {len(flops)} spare flops on the {chains} scan chains"
                  + (f"; on none: {first(off)}" if off else ""))


# Nearest spare of a role to a point, from a grid of buckets searched ring by ring
class Nearest:
    def __init__(self, points, bucket=50.0):
        self.bucket = bucket
        self.cells = defaultdict(list)
        for x, y, name in points:
            self.cells[(int(x // bucket), int(y // bucket))].append((x, y, name))

    def find(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        best = (float("inf"), None)
        ring = 0
        while best[0] > (ring - 1) * self.bucket:
            for dx in range(-ring, ring + 1):
                for dy in (range(-ring, ring + 1) if abs(dx) == ring else (-ring, ring)):
                    for px, py, name in self.cells.get((column + dx, row + dy), ()):
                        distance = abs(px - x) + abs(py - y)
                        if distance < best[0]:
                            best = (distance, name)
            ring += 1
        return best


# Every standard cell within reach of a spare of each role, and the set's share of the cells
def check_reach(layout, groups, present, gate_reach, flop_reach, max_share, results):
    cells = []
    counted = 0
    aside = 0
    for name, component in layout.components.items():
        if layout.is_aside(component["master"]):
            aside += 1
            continue
        counted += 1
        if layout.is_standard_cell(component["master"]) and not name.startswith("spare_"):
            if component["x"] is None:
                raise CheckError(f"{name} is not placed")
            cells.append(name)
    report(f"{len(cells)} standard cells to reach, {aside} fill, decap, tap and antenna cells aside")

    targets = {role: [] for role in GATE_ROLES}
    targets["flop"] = []
    for roles in groups.values():
        for role, cell in roles.items():
            if cell in present and role not in TIE_ROLES:
                targets["flop" if role in FLOP_ROLES else role].append((*layout.center(cell), cell))
    centers = {name: layout.center(name) for name in cells}
    for role, points in targets.items():
        reach = flop_reach if role == "flop" else gate_reach
        if not points:
            results.fail(f"{role}: no spare in the layout")
            continue
        nearest = Nearest(points)
        worst = (-1.0, "", "")
        over = 0
        for name in cells:
            distance, spare = nearest.find(*centers[name])
            if distance > reach:
                over += 1
            if distance > worst[0]:
                worst = (distance, name, spare)
        results.check(not over, f"{role}: farthest cell {worst[1]} {worst[0]:.1f} um from {worst[2]}, "
                      f"limit {reach:.0f} um" + (f", {over} cell{'s' if over > 1 else ''} beyond" if over else ""))

    spares = len(present)
    share = 100.0 * spares / counted
    results.check(share <= max_share, f"spare set {spares} of {counted} cells, {share:.2f}%, limit {max_share:g}%")


# Revision ties: both of each bit fixed, the one of the ID's value read, the other open
def check_revision(layout, package, results):
    try:
        with open(package) as handle:
            match = re.search(r"ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)", handle.read())
    except OSError as error:
        raise CheckError(f"cannot read {package}: {error.strerror}")
    if not match:
        raise CheckError(f"{package}: no ID_VALUE")
    value = int(match.group(1).replace("_", ""), 16) & 0xFF
    ties = {}
    for name, component in layout.components.items():
        found = REVISION_TIE.match(name)
        if found:
            ties[(int(found.group(1)), found.group(2))] = name
    faults = []
    for bit in range(8):
        for side in ("high", "low"):
            name = ties.get((bit, side))
            if name is None:
                faults.append(f"bit {bit} has no {side} tie")
                continue
            component = layout.components[name]
            if component["master"] != REVISION_MASTERS[side] or component["status"] != "FIXED":
                faults.append(f"{name} is {component['master']} {component['status']}")
            if name not in layout.netlist.pins:
                faults.append(f"{name} not in the netlist")
                continue
            outputs = layout.outputs(name)
            net = layout.netlist.pins[name].get(outputs[0], "") if outputs else ""
            loads = layout.loads[net] if net else []
            used = side == ("high" if value >> bit & 1 else "low")
            if used:
                readers = [cell for cell, _pin in loads if not cell.startswith("spare_")
                           and layout.netlist.masters[cell] not in REVISION_MASTERS.values()]
                if not loads:
                    faults.append(f"{name} reads {'1' if side == 'high' else '0'} for bit {bit} but drives nothing")
                elif len(readers) != len(loads):
                    faults.append(f"{name} drives {len(loads) - len(readers)} pins outside the read logic")
                elif len(layout.drivers[net]) != 1:
                    faults.append(f"{name} shares its net with {len(layout.drivers[net]) - 1} other drivers")
            elif loads:
                faults.append(f"{name} is not the revision's but drives {len(loads)} pins")
    extra = len(ties) - 16
    if extra > 0:
        faults.append(f"{extra} revision ties over 16")
    results.check(not faults, f"revision 0x{value:02X}: {len(ties)} ties FIXED, the value's tie of each bit read, "
                  "the other open" + faults_text(faults))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="DEF of the floorplan, which places the spare set")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("netlist", help="netlist of the layout")
    parser.add_argument("--lef", action="append", help="standard cell LEF, the kit's by default")
    parser.add_argument("--package", default="rtl/sfe_pkg.sv", help="package with ID_VALUE")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--gate-reach", type=float, required=True, help="um in x plus y to a gate of each role")
    parser.add_argument("--flop-reach", type=float, required=True, help="um in x plus y to a spare flop")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the cells")
    arguments = parser.parse_args()

    results = Results()
    try:
        macros = {}
        for path in arguments.lef or default_lefs():
            read_lef(path, macros)
        report(f"reading {arguments.plan}")
        plan_components, plan_units = read_def(arguments.plan)
        layout = Layout(arguments.layout, arguments.netlist, macros)
        if plan_units != layout.units:
            raise CheckError(f"the plan has {plan_units} units a micron, the layout {layout.units}")
        plan = argparse.Namespace(components=plan_components)
        groups = read_plan(plan, results)
        present = check_presence(plan, layout, groups, results)
        check_ties(layout, groups, present, results)
        check_flops(layout, groups, present, arguments.chains, results)
        check_reach(layout, groups, present, arguments.gate_reach, arguments.flop_reach, arguments.max_share, results)
        check_revision(layout, arguments.package, results)
    except CheckError as error:
        report(f"FAIL  {error}")
        report(f"FAIL, check not completed, {arguments.layout}")
        return 1

    if results.failures:
        report(f"FAIL, {len(results.failures)} of {results.checks} checks failed, {arguments.layout}")
        return 1
    report(f"PASS, {results.checks} checks, {len(present)} spare cells in {len(groups)} groups as planned, "
           f"{arguments.layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
