# Run as: klayout -zz -r scripts/gds_merge.py -rd design=DEF -rd top=NAME -rd platform=DIR -rd out=GDS
import glob
import os
import sys

import klayout.db as db

# LEF AND DEF
# The technology file's LEF paths count from the DEF's folder, so every LEF is named in full here.
lef_folder = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files.append(os.path.join(lef_folder, "fakeram7_64x256.lef"))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come as empty outlines, to be filled from the kit's GDS below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# CELL LAYOUTS
# The SRAM has no layout in the kit and stays an empty cell, which sign-off takes as its LEF pins.
gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files:
    layout.read(path, cell_options)

# Library cells that the design does not place.
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

children = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"cells without layout: {', '.join(sorted(missing)[:10])}")
print(f"{len(children)} cells, empty: {', '.join(empty) or 'none'}")

layout.write(out)
print(f"wrote {out}")
