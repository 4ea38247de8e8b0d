#!/usr/bin/env python3
# Simple spare gates around the bound unit's changed registers removed

import math
import os
import re
import sys

import spares_edit
from spares import KIND_CLASSES, SPARE, islands_of, logic_cells

# Take the rule's pattern and reach from the make target that runs the case, which holds them once
if not os.environ.get("SPARES_NEAR_PATTERN") or not os.environ.get("SPARES_NEAR_UM"):
    sys.exit("spares_bound_simple_removed: SPARES_NEAR_PATTERN and SPARES_NEAR_UM are not set")
BOUND_CHANGE = os.environ["SPARES_NEAR_PATTERN"]
DISTANCE = float(os.environ["SPARES_NEAR_UM"])
SIMPLE = dict(KIND_CLASSES)["simple"]

args = spares_edit.arguments("spares_bound_simple_removed")
macros, pins, layout = spares_edit.load(args)
islands = islands_of(layout, macros)

# Find the centre of the registers that the early-release change rewrites
points = [point for name, point in logic_cells(layout, macros, pins) if re.search(BOUND_CHANGE, name.replace("\\", ""))]
if not points:
    sys.exit("spares_bound_simple_removed: no cell matches %s" % BOUND_CHANGE)
x = sum(point[0] for point in points) / len(points)
y = sum(point[1] for point in points) / len(points)

# Drop the simple gates of every island within reach of that centre, and leave its other spares
near = {name for name, island in islands.items() if math.hypot(island["centre"][0] - x, island["centre"][1] - y) <= DISTANCE}
cells = [name for name in layout["components"]
         if SPARE.match(name) and SPARE.match(name).group(1) in near and SPARE.match(name).group(2) in SIMPLE]
if not cells:
    sys.exit("spares_bound_simple_removed: no simple spare gate within %.0f um of (%.2f, %.2f)" % (DISTANCE, x, y))
spares_edit.write(args.def_file, args.output, dropped_cells=cells)
print("spares_bound_simple_removed: %d simple gates of islands %s about (%.2f, %.2f) removed" % (
    len(cells), " ".join(sorted(near)), x, y))
print("expect: simple against")
