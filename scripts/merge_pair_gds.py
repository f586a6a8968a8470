# Pair layout stream with the stripe's layout

import os
import sys

import klayout.db as db

top_name = "sfe_pair"
stripe_name = "sfe"
def_file = os.environ["GDS_DEF"]
stripe_lef = os.path.abspath(os.environ["GDS_STRIPE_LEF"])
stripe_gds = os.environ["GDS_STRIPE"]
out_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Read the DEF with every LEF named by its full path
# The technology file's LEF list counts from the DEF's folder, and vias named in a LEF that is not found
# are dropped with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    stripe_lef,
]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")
if layout.cell(stripe_name) is None:
    sys.exit(f"gds: the DEF places no {stripe_name}")

# Read the stripe's stream apart, and hold its vias to the pair's vias of the same name
print(f"gds: reading {stripe_gds}")
stripe_layout = db.Layout()
stripe_layout.read(stripe_gds)
stripe_top = stripe_layout.cell(stripe_name)
if stripe_top is None:
    sys.exit(f"gds: no cell {stripe_name} in {stripe_gds}")
errors = 0
for cell in layout.each_cell():
    if not cell.name.startswith("VIA_"):
        continue
    other = stripe_layout.cell(cell.name)
    if other is None:
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        other_index = stripe_layout.find_layer(info)
        mine = db.Region(cell.begin_shapes_rec(index))
        theirs = db.Region() if other_index is None else db.Region(other.begin_shapes_rec(other_index))
        if not (mine ^ theirs).is_empty():
            print(f"gds: via {cell.name} differs between the pair and the stripe on {info}")
            errors += 1
stripe_box = stripe_top.dbbox()
with open(stripe_lef) as lef:
    size = next(line.split() for line in lef if line.strip().startswith("SIZE "))
outline = db.DBox(0, 0, float(size[1]), float(size[3]))
print(f"gds: stripe layout {stripe_box.width():.2f} x {stripe_box.height():.2f} um, abstract {outline.width():.2f} x {outline.height():.2f} um")
if not outline.contains(stripe_box.p1) or not outline.contains(stripe_box.p2):
    print("gds: the stripe's layout reaches outside its abstract")
    errors += 1

# Replace the LEF views of the cells and the stripe with their layouts
# The kit's cells come first. The stripe's stream then overwrites the cells that it shares with the pair,
# which are the same kit cells, and the stripe's abstract.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
print(f"gds: reading {cell_gds}")
layout.read(cell_gds)
stripe_options = db.LoadLayoutOptions()
stripe_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
print(f"gds: reading {stripe_gds} into the pair")
layout.read(stripe_gds, stripe_options)

# Copy the top cell's tree alone into the stream
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Check that every placed cell has a layout, that every cell hangs below the top, and that the stripe's
# layout came in whole
# Some of the SRAMs' own subcells are empty in the kit's layouts, so only the pair's masters are held to it.
placed = {stream.cell(index).name for index in stream_top.each_child_cell()}
for cell in stream.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
merged_stripe = stream.cell(stripe_name)
merged_count = sum(1 for _ in merged_stripe.each_inst())
stripe_count = sum(1 for _ in stripe_top.each_inst())
print(f"gds: stripe with {merged_count} instances, {stripe_count} in its own stream")
if merged_stripe.dbbox() != stripe_box or merged_count != stripe_count:
    print("gds: the stripe's layout did not come in whole")
    errors += 1
cells = sum(1 for _ in stream.each_cell())
print(f"gds: {cells} cells, {errors} faults")
if errors:
    sys.exit(1)

stream.write(out_file)
print(f"gds: wrote {out_file}")
