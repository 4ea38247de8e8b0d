#!/usr/bin/env python3
# Planted M2 spacing error in one DRC clip

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("clip", help="clip GDS, changed in place")
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.clip)
top = layout.top_cell()
m2 = layout.layer(20, 0)
window = db.DBox(*args.window)

# Find a free stretch of M2 inside the window, 0.2 um clear of every wire
room = (1.2, 0.45)
spot = None
y = window.bottom + 1.0
while spot is None and y + room[1] < window.top - 1.0:
    x = window.left + 1.0
    while x + room[0] < window.right - 1.0:
        box = db.DBox(x, y, x + room[0], y + room[1])
        if layout.begin_shapes_touching(top, m2, box).at_end():
            spot = box
            break
        x += 0.1
    y += 0.1
if spot is None:
    print("drc_spacing: FAIL, no free M2 in the window")
    sys.exit(1)

# Plant two wires of the minimum width whose corners are 14 nm apart, below
# the deck's 20 nm corner-to-corner minimum. The deck passes two parallel
# wires 10 nm apart, because their end edges touch the marker.
width = 0.018
length = 0.400
step = 0.010
left = spot.left + 0.2
bottom = spot.bottom + 0.2
wires = [db.DBox(left, bottom, left + length, bottom + width),
         db.DBox(left + length + step, bottom + width + step, left + 2 * length + step, bottom + 2 * width + step)]
for wire in wires:
    top.shapes(m2).insert(wire)
    print("drc_spacing: M2 wire (%.3f %.3f; %.3f %.3f)" % (wire.left, wire.bottom, wire.right, wire.top))
layout.write(args.clip)
print("drc_spacing: planted corners %.1f nm apart in %s" % (step * 2 ** 0.5 * 1000, args.clip))
