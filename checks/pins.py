#!/usr/bin/env python3
# Pin sides, pass-through alignment and the pin-order file

import argparse
import csv
import fnmatch
import re
import sys

from layout_read import edge_of, read_def
from pin_order import FIELDS, pin_rows


# Read each port's edge from the Ports table of the interface description
def read_sides(path):
    rows = []
    in_ports = False
    with open(path) as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines):
        underline = number + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[number + 1])
        if underline:
            in_ports = line.strip() == "Ports"
            continue
        if not in_ports:
            continue
        row = re.match(r"^\s*\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
    if not rows or "Edge" not in rows[0] or "Port" not in rows[0]:
        raise ValueError("no Ports table with Port and Edge columns in %s" % path)
    port, edge = rows[0].index("Port"), rows[0].index("Edge")
    return [(name, row[edge]) for row in rows[1:] for name in re.findall(r"``([^`]+)``", row[port])]


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--order", required=True, help="committed pin-order file")
parser.add_argument("--ports", required=True, help="interface description with the Ports table")
parser.add_argument("--same-order", help="pin-order file of another level whose order along every edge must hold here")
args = parser.parse_args()

print("pins: reading %s" % args.ports)
sides = read_sides(args.ports)
print("pins: %d ports or groups with their edge" % len(sides))

print("pins: reading %s" % args.def_file)
design = read_def(args.def_file)
die = design["die"]
failures = []

# Check each signal pin's edge
checked = 0
for name, pin in sorted(design["pins"].items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if pin["rect"] is None:
        failures.append("%s is not placed" % name)
        continue
    base = name.split("[")[0]
    wanted = next((side for pattern, side in sides if fnmatch.fnmatchcase(base, pattern)), None)
    edge = edge_of(pin["rect"], die)
    if wanted is None:
        failures.append("%s belongs to no interface" % name)
    elif edge != wanted:
        failures.append("%s is on the %s edge, not the %s edge" % (name, edge, wanted))
    checked += 1
print("pins: %d signal pins checked for their edge" % checked)
for pattern, side in sides:
    if not any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for name in design["pins"]):
        failures.append("%s of the Ports table has no pin" % pattern)

# Check that each pass-through bit keeps one x from north to south
pairs = 0
for name, pin in sorted(design["pins"].items()):
    if not name.startswith("ptn_") or pin["rect"] is None:
        continue
    twin = design["pins"].get("pts_" + name[4:])
    if twin is None or twin["rect"] is None:
        failures.append("%s has no placed south pin" % name)
        continue
    north = (pin["rect"][0] + pin["rect"][2]) / 2
    south = (twin["rect"][0] + twin["rect"][2]) / 2
    if abs(north - south) > 0.0005:
        failures.append("%s at x %.3f and pts_%s at x %.3f" % (name, north, name[4:], south))
    pairs += 1
print("pins: %d pass-through bits checked for one x" % pairs)
if pairs == 0:
    failures.append("no pass-through pins found")

# Read a pin-order file, or note why it could not be read
def read_order(path, what):
    try:
        with open(path) as order:
            return list(csv.DictReader(line for line in order if not line.startswith("#")))
    except OSError as error:
        failures.append("%s unreadable: %s" % (what, error))
        return None


# Compare the committed pin-order file with the layout
current = pin_rows(design)
committed = read_order(args.order, "pin-order file")
if committed is not None:
    stale = [row["port"] for row, old in zip(current, committed) if [row[f] for f in FIELDS] != [old.get(f) for f in FIELDS]]
    if len(current) != len(committed) or stale:
        failures.append("%s differs from the layout (%d rows, layout %d, first difference at %s), so run make pin-order"
                        % (args.order, len(committed), len(current), stale[0] if stale else "the end"))
    else:
        print("pins: %s matches the layout, %d rows" % (args.order, len(current)))

# Compare the order along each edge with the other level's
if args.same_order:
    reference = read_order(args.same_order, "reference pin order")
    if reference is not None:
        for edge in ("north", "south", "west", "east"):
            ours = [row["port"] for row in current if row["edge"] == edge]
            theirs = [row["port"] for row in sorted(reference, key=lambda row: int(row["order"])) if row["edge"] == edge]
            if ours != theirs:
                where = next((index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
                failures.append("%s edge order differs from %s at position %d (%s here, %s there)"
                                % (edge, args.same_order, where + 1, ours[where] if where < len(ours) else "end",
                                   theirs[where] if where < len(theirs) else "end"))
            else:
                print("pins: %s edge keeps the order of %s, %d pins" % (edge, args.same_order, len(ours)))

for failure in failures[:20]:
    print("pins: FAIL, %s" % failure)
if failures:
    print("pins: FAIL, %d problems" % len(failures))
    sys.exit(1)
print("pins: pass")
