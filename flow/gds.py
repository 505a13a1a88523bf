#!/usr/bin/env python3
# ======================================================================
# gds.py    Final layout streamed to GDS with the cells' layouts
# ======================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", default=[], required=True)
parser.add_argument("--cells", action="append", default=[], required=True, help="GDS of the cell layouts")
parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file gives the layer map and the reader's options. Its
# own LEF paths are relative, so the full list replaces them, or the
# vias would be lost with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cells stay instances and take their drawn layout from the cell GDS,
# by name.
for path in args.cells:
    layout.read(path)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
empty = []
for cell in layout.each_cell():
    if not cell.is_ghost_cell():
        continue
    if allowed and allowed.fullmatch(cell.name):
        cell.ghost_cell = False
        empty.append(cell.name)
    else:
        missing.append(cell.name)

# The cell GDS holds the whole library; cells that nothing places go
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

if missing:
    sys.exit(f"gds.py: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")
if len(layout.top_cells()) != 1:
    sys.exit(f"gds.py: {len(layout.top_cells())} top cells, expected {top.name} alone")

layout.write(args.out)
print(f"{args.out}: top {top.name}, {top.child_instances()} instances, "
      f"{len(empty)} cells without layout ({', '.join(sorted(empty))})")
