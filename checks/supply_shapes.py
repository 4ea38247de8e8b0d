#!/usr/bin/env python3
# Supply wiring of two layouts

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("start_def", help="layout the change started from")
parser.add_argument("final_def", help="layout after the change")
parser.add_argument("--show", type=int, default=5, help="differences printed per net")
args = parser.parse_args()


def read_supply(path):
    """Return the supply nets' pins and the shapes of their wiring, both sections."""
    print("supply: reading %s" % path)
    supply = set()
    pins = Counter()
    shapes = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "SPECIALNETS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            record, statement = statement, []
            if section == "PINS":
                if "POWER" in record or "GROUND" in record:
                    net = record[record.index("NET") + 1]
                    supply.add(net)
                    pins[(net, " ".join(record))] += 1
                continue
            net = record[1]
            if section == "SPECIALNETS" and ("POWER" in record or "GROUND" in record):
                supply.add(net)
            if net in supply:
                shapes.setdefault((section, net), []).append(record)
    wiring = {}
    for (section, net), records in shapes.items():
        counted = wiring.setdefault(net, Counter())
        for record in records:
            counted.update(split_shapes(record))
    return supply, pins, wiring


def split_shapes(record):
    """Cut a net statement into its wire and via pieces, without the connection list."""
    text = " ".join(record)
    start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", text)
    if not start:
        return []
    pieces = re.split(r"\s(?=NEW\s)|\s(?=\+ (?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT)\b)", text[start.start():])
    result = []
    for piece in pieces:
        piece = re.sub(r"^(NEW|\+ (ROUTED|FIXED|COVER|SHIELD))\s+", "", piece).rstrip(" ;")
        if piece and not piece.startswith("+ "):
            result.append(piece)
    return result


def layer_of(piece):
    return piece.split()[0]


start_supply, start_pins, start_wiring = read_supply(args.start_def)
final_supply, final_pins, final_wiring = read_supply(args.final_def)
failures = 0

# Both layouts must have supply wiring to compare
for path, wiring in ((args.start_def, start_wiring), (args.final_def, final_wiring)):
    if not wiring or not any(wiring.values()):
        print("supply: FAIL, no supply wiring found in %s" % path)
        sys.exit(1)

# Compare the supply nets
if start_supply != final_supply:
    print("supply: FAIL, supply nets differ: %s against %s" % (sorted(start_supply), sorted(final_supply)))
    failures += 1

# Compare the supply pins
if start_pins != final_pins:
    changed = sorted(set((start_pins - final_pins).keys()) | set((final_pins - start_pins).keys()))
    print("supply: FAIL, %d supply pin statements differ" % len(changed))
    for net, text in changed[:args.show]:
        print("supply:   %s %s" % (net, text))
    failures += 1
else:
    print("supply: pass, %d supply pin statements unchanged" % sum(start_pins.values()))

# Compare every shape of each supply net, layer by layer
for net in sorted(start_supply | final_supply):
    before = start_wiring.get(net, Counter())
    after = final_wiring.get(net, Counter())
    layers = Counter()
    for piece, count in before.items():
        layers[layer_of(piece)] += count
    summary = " ".join("%s %d" % (layer, layers[layer]) for layer in sorted(layers))
    if before == after:
        print("supply: pass, %s has %d shapes unchanged (%s)" % (net, sum(before.values()), summary))
        continue
    lost = before - after
    gained = after - before
    print("supply: FAIL, %s has %d shapes removed and %d added" % (net, sum(lost.values()), sum(gained.values())))
    for piece in sorted(lost)[:args.show]:
        print("supply:   removed %s" % piece)
    for piece in sorted(gained)[:args.show]:
        print("supply:   added %s" % piece)
    failures += 1

if failures:
    print("supply: FAIL, %d differences between the layouts' supply wiring" % failures)
    sys.exit(1)
print("supply: pass, the supply wiring of %s equals that of %s" % (args.final_def, args.start_def))
