# Run as: klayout -zz -r flow/ldpc_decoder/gds_merge.py -rd design=DEF -rd top=NAME -rd platform=DIR
#         -rd blocks=GDS[,GDS] -rd out=GDS
import glob
import os
import sys

import klayout.db as db

# LEF AND DEF
# The technology file's LEF paths count from the DEF's folder, so every LEF is named in full here.
# Each hardened block's abstract lies beside its GDS.
block_files = [os.path.abspath(path) for path in blocks.split(",")]
lef_folder = os.path.join(platform, "lef")
lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files.append(os.path.join(lef_folder, "fakeram7_64x256.lef"))
lef_files += [os.path.splitext(path)[0] + ".lef" for path in block_files]

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells and blocks come as empty outlines, to be filled below.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in the DEF")

# BLOCK LAYOUTS
# A block's GDS fills its cell and the kit cells that it uses, which are still empty here. Cells
# that the DEF has already drawn under a name of the block's (the block's outline from its LEF,
# and vias of the same name) are emptied first, so the block keeps exactly its own layout.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in block_files:
    block = db.Layout()
    block.read(path)
    emptied = 0
    for block_cell in block.each_cell():
        cell = layout.cell(block_cell.name)
        if cell is not None and cell.name != top and not cell.is_empty():
            cell.clear()
            emptied += 1
    layout.read(path, block_options)
    print(f"{path}: read, {emptied} drawn cells emptied first")

# CELL LAYOUTS
# Kit cells that are still empty are copied from the kit's GDS.
kit = db.Layout()
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    kit.read(path)
copied = 0
for cell in list(layout.each_cell()):
    if not cell.is_empty() or cell.name == top:
        continue
    source = kit.cell(cell.name)
    if source is None:
        continue
    for layer_index in kit.layer_indexes():
        target = layout.layer(kit.get_info(layer_index))
        cell.shapes(target).insert(source.shapes(layer_index))
    copied += 1
print(f"{copied} kit cells copied")

children = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    sys.exit(f"cells without layout: {', '.join(sorted(missing)[:10])}")
print(f"{len(children)} cells, empty: {', '.join(empty) or 'none'}")

layout.write(out)
print(f"wrote {out}")
