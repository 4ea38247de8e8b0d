#!/usr/bin/env python3
# Used spare output left without a load

import collections
import sys

import spares_edit

# Take the first combinational spare that the change used to drive a load
args, layout, start, spare, _, outputs = spares_edit.first_used_gate("spares_used_output_unloaded")
pin = outputs[0]
net = layout["net_of"][(spare, pin)]

# Put each of its loads back on the net that it had in the start layout
removed, added = [], collections.defaultdict(list)
for cell, load in spares_edit.loads_of(layout, spare, pin):
    removed.append((net, cell, load))
    before = start["net_of"].get((cell, load))
    if before in layout["nets"]:
        added[before].append((cell, load))
    print("spares_used_output_unloaded: %s %s taken off %s and put back on %s" % (cell, load, net, before or "nothing"))
spares_edit.write(args.def_file, args.output, removed=removed, added=added)
print("expect: used spare %s output %s drives no load" % (spare, pin))
