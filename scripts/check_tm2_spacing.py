# TopMetal2 spacing of wide lines

import sys

import klayout.db as db

# Rule values in um: the space between TopMetal2 lines where one is wider than 5 um and both run side by
# side for more than 50 um
wide_width = 5.0
least_space = 5.0
least_run = 50.0
drawing = db.LayerInfo(134, 0)
pin = db.LayerInfo(134, 2)

if len(sys.argv) != 3:
    sys.exit("usage: check_tm2_spacing.py LAYOUT.gds TOP")
gds_file, top_name = sys.argv[1:]

# Read the stream
print(f"tm2: reading {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"tm2: no cell {top_name} in {gds_file}")
dbu = layout.dbu

# Gather TopMetal2 flat, pins included
metal = db.Region()
for info in (drawing, pin):
    index = layout.find_layer(info)
    if index is not None:
        metal += db.Region(top.begin_shapes_rec(index))
metal.merge()
if metal.is_empty():
    sys.exit("tm2: no TopMetal2 in the layout, so nothing was measured")
area = metal.area() * dbu * dbu
print(f"tm2: {metal.count()} TopMetal2 shapes, {area:.0f} um2")

# Find the parts of lines wider than the limit
# Shrinking by just over half the width and growing back keeps only what is wider.
half = int(round(wide_width / 2 / dbu)) + 1
wide = metal.sized(-half).sized(half) & metal
print(f"tm2: {wide.count()} shapes with parts wider than {wide_width} um")

# Measure spaces under the limit that run side by side for more than the run length
pairs = metal.space_check(
    int(round(least_space / dbu)), False, db.Metrics.Projection, None, int(round(least_run / dbu)) + 1, None
)
wide_edges = wide.edges()
faults = []
for pair in pairs.each():
    sides = db.Edges([pair.first, pair.second])
    if sides.interacting(wide_edges).is_empty() and sides.interacting(wide).is_empty():
        continue
    box = pair.bbox()
    faults.append((pair.distance() * dbu, box))

# Report
for space, box in faults[:20]:
    print(
        f"tm2: fault space {space:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
        f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
    )
print(f"tm2: {pairs.count()} close spaces over {least_run} um of run, {len(faults)} beside a line wider than {wide_width} um")
if faults:
    print(f"tm2: FAIL, {len(faults)} spaces under {least_space} um")
    sys.exit(1)
print(f"tm2: PASS, no space under {least_space} um beside a line wider than {wide_width} um over {least_run} um")
