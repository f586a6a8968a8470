# Layout stream from the final DEF

import os
import sys

import klayout.db as db

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# Views of the cells, as the layout read them
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x48_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),
    os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds"),
]

# Read the DEF with every LEF named by its full path
# The technology file's LEF list counts from the DEF's folder, and vias named in a LEF that is not found
# are dropped with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Replace the LEF views of the cells with their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print(f"gds: reading {gds}")
    layout.read(gds)

# Copy the top cell's tree alone into the stream
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# Check that every cell the DEF places has a layout, and that every cell hangs below the top
# Some of the SRAMs' own subcells are empty in the kit's layouts, so only the placed masters are held to it.
errors = 0
placed = {stream.cell(index).name for index in stream_top.each_child_cell()}
for cell in stream.each_cell():
    if cell.name in placed and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1
cells = sum(1 for _ in stream.each_cell())
print(f"gds: {cells} cells, {errors} faults")
if errors:
    sys.exit(1)

stream.write(out_file)
print(f"gds: wrote {out_file}")
