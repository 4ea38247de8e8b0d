#!/usr/bin/env python3
# Spare island removed

import sys

import spares_edit
from spares import islands_of, logic_cells, nearest_islands

args = spares_edit.arguments("spares_island_removed")
macros, pins, layout = spares_edit.load(args)
islands = islands_of(layout, macros)
points = [point for _, point in logic_cells(layout, macros, pins)]
if len(islands) < 2:
    sys.exit("spares_island_removed: %d islands, two are needed" % len(islands))

# Remove the island that leaves a logic cell farthest from the rest, and repeat
# until one is beyond the bar, because dense islands can cover for one lost
removed = []
farthest = 0.0
while farthest <= args.distance and len(islands) > 1:
    centres = {name: island["centre"] for name, island in islands.items()}
    worst = {}
    for best, distance, second in nearest_islands(points, centres):
        worst[best] = max(worst.get(best, 0.0), second)
    gone = max(worst, key=worst.get)
    farthest = max(worst[gone], max((distance for best, distance, _ in nearest_islands(points, centres) if best != gone), default=0.0))
    removed.append(gone)
    del islands[gone]
    print("spares_island_removed: island %s removed, farthest logic cell then %.2f um from an island" % (gone, farthest))
if farthest <= args.distance:
    sys.exit("spares_island_removed: no removal takes a logic cell beyond %.1f um" % args.distance)

# Drop the islands' cells, their pins and their tie nets
cells = [name for name in layout["components"] if name.startswith(tuple("spare_%s_" % island for island in removed))]
ties = ["spare_%s_tie" % island for island in removed if "spare_%s_tie" % island in layout["nets"]]
spares_edit.write(args.def_file, args.output, dropped_cells=cells, dropped_nets=ties)
print("spares_island_removed: %d cells and %d tie nets dropped" % (len(cells), len(ties)))
print("expect: um from its nearest island")
