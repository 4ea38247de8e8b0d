#!/usr/bin/env python3
# Used spare input left open

import sys

import spares_edit

# Take the first combinational spare that the change used to drive a load
args, layout, _, spare, inputs, _ = spares_edit.first_used_gate("spares_used_input_open")

# Take its first input off its net, preferring one that the change moved off the tie
connected = [pin for pin in inputs if (spare, pin) in layout["net_of"]]
if not connected:
    sys.exit("spares_used_input_open: %s has no connected input" % spare)
moved = [pin for pin in connected if not layout["net_of"][(spare, pin)].startswith("spare_")]
pin = (moved or connected)[0]
net = layout["net_of"][(spare, pin)]
print("spares_used_input_open: %s %s taken off %s" % (spare, pin, net))
spares_edit.write(args.def_file, args.output, removed=[(net, spare, pin)])
print("expect: used spare %s input %s is open" % (spare, pin))
