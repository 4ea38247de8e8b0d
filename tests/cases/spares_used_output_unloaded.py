#!/usr/bin/env python3
# Used spare output left without a load

import collections
import sys

import spares_edit

args = spares_edit.arguments("spares_used_output_unloaded")
macros, pins, layout = spares_edit.load(args)
start = spares_edit.load_start(args)

# Take the first combinational spare that the change used to drive a load
used = spares_edit.used_spares(layout, start, pins)
driving = spares_edit.driving(layout, pins, used)
if not driving:
    sys.exit("spares_used_output_unloaded: no used combinational spare drives a load in %s" % args.def_file)
spare, _, outputs = spares_edit.first_gate(layout, pins, driving)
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
