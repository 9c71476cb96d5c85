# Stream the final DEF to GDS with the kit's layer map, with the cell and SRAM layouts merged in
import glob
import os
import re
import sys

import klayout.db as db

design = "ebtrack"
def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Technology
# The .lyt names no LEF files, and relative ones would count from the DEF's folder, so we give
# absolute paths here and leave the kit's files where they lie.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + sorted(glob.glob(os.path.join(sram, "lef", "RM_IHPSG13_*.lef")))
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# Cell layouts
# The LEF abstracts are emptied and the kit's layouts read over them. Vias from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
used = {cell.name for cell in layout.each_cell()}
streams = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
for name in sorted(used):
    if name.startswith("RM_IHPSG13_"):
        streams.append(os.path.join(sram, "gds", name + ".gds"))
for stream in streams:
    if not os.path.exists(stream):
        sys.exit(f"gds: {stream} is missing")
    layout.read(stream)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# Empty or orphan cells
# The SRAMs' bit-cell kit holds a few cells that are empty by design.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is an orphan")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} cells are empty or orphaned")

result.write(gds_file)
print(f"gds: wrote {gds_file}, {os.path.getsize(gds_file) / 1e6:.1f} MB, {result.cells()} cells, streams {len(streams)}")
