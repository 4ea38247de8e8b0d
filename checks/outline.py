#!/usr/bin/env python3
# Outline and utilization of the block

import argparse
import re
import sys

from layout_read import core_box, read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--netlist", required=True, help="synthesized netlist, which sets the starting utilization")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--aspect", type=float, default=2.0)
parser.add_argument("--utilization", type=float, default=50.0)
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the utilization")
args = parser.parse_args()

macros, sites = read_lef(args.lef)
print("outline: reading %s" % args.def_file)
design = read_def(args.def_file)
failures = 0


def area(master):
    return macros[master]["width"] * macros[master]["height"]


# Check the outline's aspect ratio
x0, y0, x1, y1 = design["die"]
width, height = x1 - x0, y1 - y0
ratio = width / height
if abs(ratio - args.aspect) > 0.001 * args.aspect:
    print("outline: FAIL, die %.3f x %.3f um is %.4f:1, not %g:1" % (width, height, ratio, args.aspect))
    failures += 1
else:
    print("outline: pass, die %.3f x %.3f um, %.4f:1" % (width, height, ratio))

cx0, cy0, cx1, cy1 = core_box(design, sites)
core_area = (cx1 - cx0) * (cy1 - cy0)
print("outline: core %.3f x %.3f um, %.1f um2" % (cx1 - cx0, cy1 - cy0, core_area))

# Add up the synthesized cells and macros
print("outline: reading %s" % args.netlist)
start_cells = 0.0
start_macros = 0.0
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
with open(args.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if not match or match.group(1) not in macros:
            continue
        master = match.group(1)
        if macros[master]["class"].startswith("BLOCK"):
            start_macros += area(master)
        else:
            start_cells += area(master)
if start_cells == 0.0:
    print("outline: FAIL, no cells found in %s" % args.netlist)
    sys.exit(1)

# Check the starting utilization, which the core was sized from
start = 100.0 * (start_cells + start_macros) / core_area
low, high = args.utilization - args.tolerance, args.utilization + args.tolerance
line = "starting utilization %.1f%% (cells %.1f um2, macros %.1f um2)" % (start, start_cells, start_macros)
if not low <= start <= high:
    print("outline: FAIL, %s lies outside %g%% to %g%%" % (line, low, high))
    failures += 1
else:
    print("outline: pass, %s" % line)

# Report the utilization in the layout, without taps and fill
placed_cells = 0.0
placed_macros = 0.0
for name, master in design["components"]:
    kind = macros.get(master, {}).get("class", "")
    if kind.startswith("BLOCK"):
        placed_macros += area(master)
    elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
        placed_cells += area(master)
placed = 100.0 * (placed_cells + placed_macros) / core_area
print("outline: utilization in the layout %.1f%% (cells %.1f um2, macros %.1f um2)" % (placed, placed_cells, placed_macros))

if failures:
    print("outline: FAIL, %d of 2 checks failed" % failures)
    sys.exit(1)
print("outline: pass")
