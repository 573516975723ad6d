"""Layout GDS from the routed DEF and the cells' own layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.map, *args.lef, *args.gds]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

# Read the DEF with every cell left empty
# The LEF files are given with absolute paths, so the DEF's folder does not matter, and
# no LEF geometry is drawn: each cell is filled from its own GDS below.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(args.map)
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
print(f"gds: read {args.def_file}, {layout.cells()} cells")

top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Fill the empty cells from the layouts given, first come first served
# A partition's GDS comes before the kit's, and a cell that is already filled keeps its
# content, so no shape is drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used and layout.is_valid_cell_index(index):
        layout.delete_cell_rec(index) if layout.cell(index).is_top() else None
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Check that every cell has a layout
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(args.out, save)
print(f"gds: wrote {args.out}, {len(top.called_cells())} cells under {args.top}")
