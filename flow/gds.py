import os
import sys

import klayout.db as db

design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_FILES"].split()
layer_map = os.environ["GDS_LAYER_MAP"]

# library of drawn cells; a cell that two files hold, such as a standard cell inside a hardened
# block, is kept once
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    library.read(path, library_options)

# Wires, vias and pins from the DEF, each LEF macro replaced by its drawn cell of the same name.
# Pins land on the drawing and pin layers of their metal, with a label, as the layer map gives.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [library]
lefdef.dbu = 0.001
# each level names its own vias, so that the top's and a block's same-named vias stay apart
lefdef.via_cellname_prefix = f"VIA_{design}_"

layout = db.Layout()
layout.read(def_file, options)

top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF has no cell {design}")

# every instance must have found its drawn cell
missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and child.child_cells() == 0:
        missing.append(child.name)
if missing:
    sys.exit(f"no drawing for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(output)
print(f"wrote {output}: {layout.cells()} cells, top {design}")
