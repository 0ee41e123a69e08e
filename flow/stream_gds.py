#!/usr/bin/env python3
"""Streams the final DEF to GDS and merges in the layouts of the kit's cells and SRAMs."""

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--map", required=True, help="the platform's LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells of the kit that have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Reader settings
# The technology's LEF paths count from the DEF's folder, and a LEF that is not found costs
# the GDS its vias with only a warning, so every LEF is named by its absolute path and the
# reader takes no other LEF from that folder.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
for path in args.lef:
    if not os.path.exists(path):
        sys.exit(f"LEF {path} is missing")

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"the DEF has no cell {args.top}")

# Cell layouts
# The DEF reader makes each cell from its LEF abstract. Those are emptied and filled from the
# kit's GDS; the vias that the reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed in {args.top}")
        errors += 1
if errors:
    sys.exit(f"{errors} faults in the merged layout")

# No write time in the library and cell headers, so that a rebuild gives the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells")
