#!/usr/bin/env python3
# Spare islands around the bound unit's changed registers removed

import math
import os
import re
import sys

import spares_edit
from spares import islands_of, logic_cells

# Take the rule's pattern and reach from the make target that runs the case, which holds them once
if not os.environ.get("SPARES_NEAR_PATTERN") or not os.environ.get("SPARES_NEAR_UM"):
    sys.exit("spares_bound_islands_removed: SPARES_NEAR_PATTERN and SPARES_NEAR_UM are not set")
BOUND_CHANGE = os.environ["SPARES_NEAR_PATTERN"]
DISTANCE = float(os.environ["SPARES_NEAR_UM"])

args = spares_edit.arguments("spares_bound_islands_removed")
macros, pins, layout = spares_edit.load(args)
islands = islands_of(layout, macros)

# Find the centre of the registers that the early-release change rewrites
points = [point for name, point in logic_cells(layout, macros, pins) if re.search(BOUND_CHANGE, name.replace("\\", ""))]
if not points:
    sys.exit("spares_bound_islands_removed: no cell matches %s" % BOUND_CHANGE)
x = sum(point[0] for point in points) / len(points)
y = sum(point[1] for point in points) / len(points)

# Drop every island within reach of that centre, with its tie net
removed = [name for name, island in islands.items() if math.hypot(island["centre"][0] - x, island["centre"][1] - y) <= DISTANCE]
if not removed:
    sys.exit("spares_bound_islands_removed: no island within %.0f um of (%.2f, %.2f)" % (DISTANCE, x, y))
cells = [name for name in layout["components"] if name.startswith(tuple("spare_%s_" % island for island in removed))]
ties = ["spare_%s_tie" % island for island in removed if "spare_%s_tie" % island in layout["nets"]]
spares_edit.write(args.def_file, args.output, dropped_cells=cells, dropped_nets=ties)
print("spares_bound_islands_removed: islands %s about (%.2f, %.2f) removed, %d cells" % (" ".join(sorted(removed)), x, y, len(cells)))
print("expect: the islands about the cells that match")
