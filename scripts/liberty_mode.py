"""Mode of a block's timing view"""

import re

from check_views import attribute, groups, read_liberty

TEST_PINS = ("scan_en", "test_mode")


def timed_pins(path, cell_name):
    """The library's name, the cell's pins and those of them that start or end an arc."""
    with open(path) as stream:
        found = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)', stream.read(), re.M)
    library = read_liberty(path)
    cells = [group for group in groups(library, "cell") if group[1][0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {cell_name}")
    pins = [(names[0], groups(body, "timing")) for _, names, body in groups(cells[0][2], "pin")]
    for _, _, bus_body in groups(cells[0][2], "bus"):
        common = groups(bus_body, "timing")
        pins += [(names[0], common + groups(body, "timing")) for _, names, body in groups(bus_body, "pin")]
    timed = set()
    for name, timings in pins:
        for _, _, timing in timings:
            timed.add(name)
            timed.update((attribute(timing, "related_pin") or "").split())
    return (found.group(1) if found else None), [name for name, _ in pins], timed


def view_mode(path, cell_name):
    """The library's name, and func or shift by the arcs at the test pins and the scan outputs.

    Both modes hold scan_en and test_mode constant. The functional mode also holds the scan outputs at 0, and
    the shift mode times every one of them.
    """
    library, pins, timed = timed_pins(path, cell_name)
    test = sorted(pin for pin in TEST_PINS if pin in timed)
    scan_outputs = [pin for pin in pins if re.fullmatch(r"scan_out(\[\d+\])?", pin)]
    timed_outputs = [pin for pin in scan_outputs if pin in timed]
    if test:
        return library, f"neither (arcs at {' and '.join(test)})"
    if not scan_outputs:
        return library, "neither (no scan outputs)"
    if not timed_outputs:
        return library, "func"
    if len(timed_outputs) == len(scan_outputs):
        return library, "shift"
    return library, f"neither ({len(timed_outputs)} of {len(scan_outputs)} scan outputs timed)"
