import argparse
import glob
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
parser.add_argument("--gds", action="append", default=[], help="GDS of a hardened block")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
arguments = parser.parse_args()

# LAYERS AND LEF
# The kit's technology file gives the layer map. Its LEF paths are relative
# to wherever the DEF lies, so they are replaced by full ones.
technology = db.Technology()
technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_folder = os.path.join(arguments.platform, "lef")
lefs = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(lef_folder, "fakeram*.lef")) + glob.glob(os.path.join(lef_folder, "fakeregfile*.lef")))
lefs += [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DESIGN
# Cells come in from the DEF with their LEF pins; all but the vias are
# emptied and filled again from the cell libraries' GDS.
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"the DEF has no cell {arguments.top}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in sorted(glob.glob(os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the cells and vias. Each copy that
# draws the same as the cell of its name here is emptied, one that differs is
# renamed, and what is left is added to the layout, which fills the block's
# empty cell from the DEF.
def layer_numbers(of_layout):
    return {(of_layout.get_info(index).layer, of_layout.get_info(index).datatype): index
            for index in of_layout.layer_indexes()}


def same_drawing(one, other):
    mine, theirs = layer_numbers(one.layout()), layer_numbers(other.layout())
    for number in set(mine) | set(theirs):
        regions = [db.Region(cell.begin_shapes_rec(indexes[number])) if number in indexes else db.Region()
                   for cell, indexes in ((one, mine), (other, theirs))]
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


for path in arguments.gds:
    block = db.Layout()
    block.read(path)
    # decided before any edit, which would have the block's bounding boxes worked out anew each time
    same, differing = [], []
    for cell in block.each_cell():
        here = layout.cell(cell.name)
        if here is None or (here.is_empty() and here.child_cells() == 0):
            continue
        (same if same_drawing(cell, here) else differing).append(cell.cell_index())
    for index in same:
        block.cell(index).clear()
    for index in differing:
        cell = block.cell(index)
        print(f"note: cell {cell.name} of {path} differs from the one of its name and is renamed")
        cell.name = f"{cell.name}_{os.path.splitext(os.path.basename(path))[0]}"
    merged = os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "block_for_merge.gds")
    block.write(merged)
    layout.read(merged)
    os.remove(merged)

# CHECKS AND OUTPUT
# Only the top and what it places is written. Every cell must have a layout,
# but for those that the kit ships as empty stubs.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)
allowed = re.compile(arguments.allow_empty)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    elif cell.is_empty():
        print(f"note: cell {cell.name} has no layout, which is allowed")
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, nothing written")
# Written without the library's dates, so that a layout streamed again from
# the same DEF gives the same file, and a level whose inputs are hashed is not
# signed off again for a new date alone.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(arguments.out, options)
print(f"wrote {arguments.out}: {sum(1 for _ in result.each_cell())} cells")
