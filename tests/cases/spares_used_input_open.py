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
shared = [pin for pin in moved or connected if len(layout["nets"][layout["net_of"][(spare, pin)]]) > 2]
pin = (shared or moved or connected)[0]
net = layout["net_of"][(spare, pin)]
print("spares_used_input_open: %s %s taken off %s" % (spare, pin, net))
spares_edit.write(args.def_file, args.output, removed=[(net, spare, pin)])
print("expect: used spare %s input %s is open" % (spare, pin))

# A used spare that drove this pin alone is left without a load too
if not shared:
    for name, driver_pin in layout["nets"][net]:
        if (name, driver_pin) != (spare, pin) and spares_edit.SPARE.match(name):
            print("expect: used spare %s output %s drives no load" % (name, driver_pin))
