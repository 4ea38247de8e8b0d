#!/usr/bin/env python3
# Spare input moved onto a logic net

import spares_edit

args = spares_edit.arguments("spares_input_on_logic")
macros, pins, layout = spares_edit.load(args)

# Take the first input of the first combinational spare
spare, inputs, _ = spares_edit.first_gate(layout, pins)
pin = inputs[0]
tie = layout["net_of"].get((spare, pin))

# Put it on the output net of the nearest logic cell
cell, output, net = spares_edit.nearest_logic(layout, macros, pins, spare, "OUTPUT")
print("spares_input_on_logic: %s %s moved from %s to %s, the output of %s" % (spare, pin, tie, net, cell))
spares_edit.write(args.def_file, args.output, removed=[(tie, spare, pin)], added={net: [(spare, pin)]})
print("expect: %s input %s is on net %s" % (spare, pin, net))
