# GDS merge of the final DEF
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layer map and every LEF by full path
# The LEF paths in the kit's technology file count from the DEF's folder, and a
# DEF read elsewhere loses its vias with only a warning, so they are set here.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()
print(f"gds: read {args.def_file}, {layout.cells()} cells")

# Empty the LEF views of the cells, keeping the DEF's vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Load the cells' own layouts
for path in args.gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Copy the top cell's tree alone
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(layout.cell(args.top))

# Fail on a cell without layout, unless it matches the allowed pattern
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in merged.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed in {args.top}")
        errors += 1

merged.write(args.out)
print(f"gds: wrote {args.out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
