#!/usr/bin/env python3
# Spare output driving a logic input

import spares_edit

args = spares_edit.arguments("spares_output_to_logic")
macros, pins, layout = spares_edit.load(args)

# Take the output of the first combinational spare
spare, _, outputs = spares_edit.first_gate(layout, pins)
pin = outputs[0]
net = layout["net_of"].get((spare, pin))

# Move an input of the nearest logic cell onto it
cell, load, old = spares_edit.nearest_logic(layout, macros, pins, spare, "INPUT")
print("spares_output_to_logic: %s %s moved from %s to the output %s of %s" % (cell, load, old, pin, spare))
if net:
    spares_edit.write(args.def_file, args.output, removed=[(old, cell, load)], added={net: [(cell, load)]})
else:
    spares_edit.write(args.def_file, args.output, removed=[(old, cell, load)],
                      new_nets={"%s_%s" % (spare, pin): [(spare, pin), (cell, load)]})
print("expect: %s output %s drives %s/%s" % (spare, pin, cell, load))
