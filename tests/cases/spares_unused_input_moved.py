#!/usr/bin/env python3
# Unused spare input moved onto a logic net

import spares_edit

args = spares_edit.arguments("spares_unused_input_moved")
macros, pins, layout = spares_edit.load(args)
start = spares_edit.load_start(args)

# Take the first combinational spare that the change left unused
used = spares_edit.used_spares(layout, start, pins)
spare, inputs, outputs = spares_edit.first_gate(layout, pins, set(layout["components"]) - used)
pin = inputs[0]
tie = layout["net_of"].get((spare, pin))

# Put its first input on the output net of the nearest logic cell
cell, output, net = spares_edit.nearest_logic(layout, macros, pins, spare, "OUTPUT")
print("spares_unused_input_moved: %d spares used, %s %s moved from %s to %s, the output of %s" % (
    len(used), spare, pin, tie, net, cell))
spares_edit.write(args.def_file, args.output, removed=[(tie, spare, pin)], added={net: [(spare, pin)]})

# The moved input makes the spare used, and a used spare must drive a load
print("expect: used spare %s output %s drives no load (%s from %s to %s)" % (spare, outputs[0], pin, tie, net))
