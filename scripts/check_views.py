# Timing views against the routed block

import argparse
import bisect
import csv
import re
import sys

TIMING_KINDS = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
}
RELATED_VARIABLES = {"related_pin_transition", "input_net_transition"}
INDEX_VARIABLES = {"constrained_pin_transition", "total_output_net_capacitance"}
SHOWN = 10


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\[\]!+\-]+|[(){};:,]|\S', text)


def parse_group(items, at):
    # Read a group body from just after its brace, as a list of (name, arguments, body or value)
    entries = []
    while at < len(items):
        name = items[at]
        if name == "}":
            return entries, at + 1
        at += 1
        if items[at] == ":":
            value = items[at + 1]
            at += 2
            if items[at] == ";":
                at += 1
            entries.append((name, None, value.strip('"')))
            continue
        if items[at] != "(":
            raise ValueError(f"unexpected '{items[at]}' after '{name}'")
        arguments = []
        at += 1
        while items[at] != ")":
            if items[at] != ",":
                arguments.append(items[at].strip('"'))
            at += 1
        at += 1
        if at < len(items) and items[at] == "{":
            body, at = parse_group(items, at + 1)
            entries.append((name, arguments, body))
        else:
            if at < len(items) and items[at] == ";":
                at += 1
            entries.append((name, arguments, None))
    raise ValueError("the file ends inside a group")


def read_liberty(path):
    items = tokens(open(path).read())
    if items[:2] != ["library", "("]:
        raise ValueError(f"{path} does not begin with a library group")
    close = items.index(")")
    body, _ = parse_group(items, close + 2)
    return body


def groups(body, name):
    return [entry for entry in body if entry[0] == name and isinstance(entry[2], list)]


def attribute(body, name):
    for entry in body:
        if entry[0] == name and entry[1] is None:
            return entry[2]
    return None


def numbers(arguments):
    return [float(value) for text in arguments for value in text.split(",") if value.strip()]


def make_table(group, templates):
    _, arguments, body = group
    template = templates.get(arguments[0], {"variables": [], "indices": []})
    variables = list(template["variables"])
    indices = list(template["indices"])
    for entry in body:
        match = re.fullmatch(r"index_([123])", entry[0])
        if match:
            position = int(match.group(1)) - 1
            while len(indices) <= position:
                indices.append([])
            indices[position] = numbers(entry[1])
    values = [numbers([row]) for row in next(entry[1] for entry in body if entry[0] == "values")]
    return {"variables": variables, "indices": indices, "values": values}


def interpolate_axis(axis, point):
    # Neighbouring index points and the weight of the upper one; beyond the ends the line goes on
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, related_slew, index):
    points = []
    for variable in table["variables"]:
        if variable in RELATED_VARIABLES:
            points.append(related_slew)
        elif variable in INDEX_VARIABLES:
            points.append(index)
        else:
            raise ValueError(f"table variable {variable}")
    values = table["values"]
    if not points:
        return values[0][0]
    if len(points) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        lower, upper, weight = interpolate_axis(table["indices"][0], points[0])
        return row[lower] + weight * (row[upper] - row[lower])
    row_lower, row_upper, row_weight = interpolate_axis(table["indices"][0], points[0])
    column_lower, column_upper, column_weight = interpolate_axis(table["indices"][1], points[1])

    def along(row):
        line = values[row]
        return line[column_lower] + column_weight * (line[column_upper] - line[column_lower])

    return along(row_lower) + row_weight * (along(row_upper) - along(row_lower))


def view_arcs(path, cell_name):
    library = read_liberty(path)
    templates = {}
    for _, arguments, body in groups(library, "lu_table_template"):
        variables = [attribute(body, f"variable_{n}") for n in (1, 2, 3)]
        variables = [variable for variable in variables if variable]
        indices = [numbers(entry[1]) for n in (1, 2, 3) for entry in body if entry[0] == f"index_{n}"]
        templates[arguments[0]] = {"variables": variables, "indices": indices}
    cells = [group for group in groups(library, "cell") if group[1][0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {cell_name}")
    pins = [(names[0], body, groups(body, "timing")) for _, names, body in groups(cells[0][2], "pin")]
    for _, _, bus_body in groups(cells[0][2], "bus"):
        common_timing = groups(bus_body, "timing")
        pins += [(names[0], body, common_timing + groups(body, "timing")) for _, names, body in groups(bus_body, "pin")]
    capacitances = {}
    for port, body, _ in pins:
        for transition in ("rise", "fall"):
            value = attribute(body, f"{transition}_capacitance") or attribute(body, "capacitance") or "0"
            capacitances[(port, transition)] = float(value)
    arcs = {}
    for port, _, timings in pins:
        for _, _, timing in timings:
            timing_type = attribute(timing, "timing_type")
            clock = attribute(timing, "related_pin")
            if timing_type in TIMING_KINDS:
                kind = TIMING_KINDS[timing_type]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type == "rising_edge":
                kind = "output_early" if attribute(timing, "sdf_cond") is not None else "output_late"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif timing_type == "combinational" or timing_type is None:
                kind = "through_early" if attribute(timing, "sdf_cond") is not None else "through_late"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif timing_type in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                kind = timing_type
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            for transition, table_name in names.items():
                tables = [group for group in groups(timing, table_name)]
                for table in tables:
                    arcs[(kind, port, clock, transition)] = make_table(table, templates)
                    arcs[(kind, port, clock, transition)]["pin_capacitance"] = capacitances[(port, transition)]
    return arcs


def block_arcs(path, corner, mode):
    arcs = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if None in row.values() or None in row:
                raise ValueError(f"{path} has a broken line after {len(arcs)} arcs")
            if (row["corner"], row["mode"]) != (corner, mode):
                raise ValueError(f"{path} holds corner {row['corner']} in mode {row['mode']}, not {corner} in {mode}")
            key = (row["kind"], row["port"], row["related"], row["transition"])
            arcs[key] = row
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compare a block's timing views with its routed timing")
    parser.add_argument("--cell", default="sfe")
    parser.add_argument("--tolerance-ns", type=float, default=0.05)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow-view-only", action="append", default=[], metavar="KIND/PORT/CLOCK",
                        help="an arc that the view may hold without a path in the routed block")
    parser.add_argument("pairs", nargs="+", help="CORNER:MODE=VIEW.lib=MEASURED.tsv")
    options = parser.parse_args()

    failures = 0
    worst = None
    rows = []
    for pair in options.pairs:
        label, view_path, table_path = pair.split("=")
        corner, _, mode = label.partition(":")
        label = f"{corner} {mode}"
        if mode not in ("func", "shift"):
            print(f"views: {label}: FAIL  unknown mode '{mode}', CORNER:MODE expected")
            failures += 1
            continue
        print(f"views: {label}: reading {view_path} and {table_path}", flush=True)
        try:
            view = view_arcs(view_path, options.cell)
            block = block_arcs(table_path, corner, mode)
        except (OSError, ValueError, StopIteration, IndexError, KeyError) as error:
            print(f"views: {label}: FAIL  cannot read the inputs: {error}")
            failures += 1
            continue
        if not view or not block:
            print(f"views: {label}: FAIL  {len(view)} arcs in the view, {len(block)} measured")
            failures += 1
            continue
        over = 0
        missing = 0
        corner_worst = None
        for key in sorted(set(view) | set(block)):
            kind, port, clock, transition = key
            if key in view and key not in block and "/".join((kind, port, clock)) in options.allow_view_only:
                print(f"views: {label}: allowed  {kind} {port} {transition} against {clock} is only in the view")
                rows.append([corner, mode, kind, port, clock, transition, "", "", "", "", "allowed only in the view"])
                continue
            if key not in view or key not in block:
                missing += 1
                where = "the view" if key not in view else "the routed block"
                if over + missing <= SHOWN:
                    print(f"views: {label}: FAIL  {kind} {port} {transition} against {clock} is missing in {where}")
                rows.append([corner, mode, kind, port, clock, transition, "", "", "", "", "missing in " + where])
                continue
            # An output's load counts the view's own pin capacitance, which stands for the wire inside the block
            index = float(block[key]["index"])
            if kind.startswith(("output", "through")):
                index += view[key]["pin_capacitance"]
            measured = float(block[key]["value_ns"])
            expected = lookup(view[key], float(block[key]["related_slew_ns"]), index)
            difference = expected - measured
            tolerance = max(options.tolerance_ns, options.tolerance_pct / 100 * abs(measured))
            status = "pass" if abs(difference) <= tolerance else "FAIL"
            if status == "FAIL":
                over += 1
                if over + missing <= SHOWN:
                    print(f"views: {label}: FAIL  {kind} {port} {transition} against {clock}: view {expected:.3f} ns,"
                          f" block {measured:.3f} ns")
            rows.append([corner, mode, kind, port, clock, transition, f"{expected:.4f}", f"{measured:.4f}",
                         f"{difference:+.4f}", f"{tolerance:.4f}", status])
            entry = (abs(difference) / tolerance, difference, tolerance, expected, measured, key, block[key]["endpoint"])
            if corner_worst is None or entry[0] > corner_worst[0]:
                corner_worst = entry
        if over + missing > SHOWN:
            print(f"views: {label}: {over + missing - SHOWN} more failing arcs in the report")
        compared = len(set(view) & set(block))
        text = f"{compared} arcs compared, {over} over the tolerance, {missing} missing"
        if corner_worst:
            ratio, difference, tolerance, expected, measured, key, endpoint = corner_worst
            kind, port, clock, transition = key
            text += (f"; worst {kind} {port} {transition} against {clock}: view {expected:.3f} ns,"
                     f" block {measured:.3f} ns, {difference * 1000:+.0f} ps against {tolerance * 1000:.0f} ps")
            if worst is None or ratio > worst[0]:
                worst = (ratio, label) + corner_worst[1:]
        result = "pass" if over == 0 and missing == 0 else "FAIL"
        print(f"views: {label}: {result}  {text}", flush=True)
        failures += over + missing

    with open(options.report, "w") as report:
        report.write("\t".join(["corner", "mode", "kind", "port", "clock", "transition", "view_ns", "block_ns",
                                "difference_ns", "tolerance_ns", "status"]) + "\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
    if worst:
        _, label, difference, tolerance, expected, measured, key, endpoint = worst
        kind, port, clock, transition = key
        print(f"views: worst of all: {label} {kind} {port} {transition} against {clock}, view {expected:.3f} ns,"
              f" block {measured:.3f} ns ({difference * 1000:+.0f} ps, tolerance {tolerance * 1000:.0f} ps, {endpoint})")
    if failures:
        print(f"views: {failures} arcs failed, report {options.report}")
        return 1
    print(f"views: all arcs within the tolerance, report {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
