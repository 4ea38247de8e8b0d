#!/usr/bin/env python3
# Spare cell islands

import argparse
import collections
import math
import re
import sys

from layout_read import UNIT_PREFIXES, open_text, read_lef

SPARE = re.compile(r"spare_(i\d\d)_([a-z][a-z0-9]*)_(\d+)$")
TIE = re.compile(r"spare_(i\d\d)_tielo$")
TIE_NET = re.compile(r"spare_i\d\d_tie$")
KINDS = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "ao22", "ao21", "oa21", "flop"]
FLOP_PINS = {"D", "SI", "SE", "CLK", "QN"}
PASS_THROUGH = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED


def read_pins(macros):
    """Return each macro's pins with their direction and use, as read_lef found them."""
    return {name: macro["pins"] for name, macro in macros.items()}


def signal_pins(pins, master):
    return {name: pin for name, pin in pins[master].items() if pin["use"] not in ("POWER", "GROUND")}


def read_layout(path):
    """Return the placed components and the connections of the signal nets, in um."""
    layout = {"components": {}, "nets": {}}
    scale = 1000.0
    section = None
    statement = []
    first_line = 0
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue

            # Find the sections
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Gather a component whole, and a net only up to its first option
            if words[0] == "-":
                statement, first_line = [], number
            elif not statement:
                continue
            if section == "NETS" and "+" in words:
                words = words[:words.index("+")] + [";"]
            statement.extend(words)
            if statement[-1] != ";":
                continue
            record, statement = statement, []
            try:
                if section == "COMPONENTS":
                    name, master = record[1], record[2]
                    at = record.index("(")
                    status, x, y, orient = record[at - 1], int(record[at + 1]), int(record[at + 2]), record[at + 4]
                    if status not in ("PLACED", "FIXED", "COVER") or record[at + 3] != ")" or orient not in ORIENTS:
                        raise ValueError
                    layout["components"][name] = (master, x / scale, y / scale, orient)
                else:
                    pins = record[2:-1]
                    if len(pins) % 4 or any(pins[i] != "(" or pins[i + 3] != ")" or pins[i + 1] == "*"
                                            for i in range(0, len(pins), 4)):
                        raise ValueError
                    layout["nets"][record[1]] = [(pins[i + 1], pins[i + 2]) for i in range(0, len(pins), 4)]
            except (ValueError, IndexError):
                raise ValueError("%s line %d: cannot read %s" % (path, first_line, " ".join(record)[:160]))
    if not layout["components"] or not layout["nets"]:
        raise ValueError("%s has no components or no nets" % path)
    return layout


def box(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["width"], macros[master]["height"]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(component, macros):
    x0, y0, x1, y1 = box(component, macros)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def nearest_islands(points, centres):
    """Return, for each point, its nearest island, the distance to it and to the next nearest."""
    names = sorted(centres)
    found = []
    for x, y in points:
        best, best_distance, second = None, math.inf, math.inf
        for name in names:
            distance = math.hypot(x - centres[name][0], y - centres[name][1])
            if distance < best_distance:
                best, best_distance, second = name, distance, best_distance
            elif distance < second:
                second = distance
        found.append((best, best_distance, second))
    return found


def unit_of(name):
    plain = name.replace("\\", "")
    for prefix, unit in UNIT_PREFIXES:
        if plain.startswith(prefix):
            return unit
    return None


def islands_of(layout, macros):
    """Return each island's spares and tie cell, and the centre of its cells' box."""
    islands = collections.defaultdict(lambda: {"spares": [], "tie": None, "centre": None})
    for name, component in layout["components"].items():
        spare, tie = SPARE.match(name), TIE.match(name)
        if spare:
            islands[spare.group(1)]["spares"].append((name, spare.group(2)))
        elif tie:
            islands[tie.group(1)]["tie"] = name
    for island in islands.values():
        names = [spare for spare, _ in island["spares"]] + ([island["tie"]] if island["tie"] else [])
        boxes = [box(layout["components"][name], macros) for name in names]
        island["centre"] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                            (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return dict(islands)


def logic_cells(layout, macros, pins):
    """Return the standard cells that carry logic: no spares, ties, taps, fill or physical-only cells."""
    cells = []
    for name, component in layout["components"].items():
        master = component[0]
        if name.startswith("spare_") or macros[master]["class"] != "CORE" or not signal_pins(pins, master):
            continue
        cells.append((name, centre(component, macros)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText table of the islands to write")
    parser.add_argument("--distance", type=float, default=20.0, help="largest distance in um from a logic cell to an island")
    parser.add_argument("--gates", type=int, default=40, help="fewest combinational spares near each unit")
    parser.add_argument("--flops", type=int, default=8, help="fewest spare flops near each unit")
    args = parser.parse_args()

    print("spares: reading %d LEF files" % len(args.lef))
    macros, _ = read_lef(args.lef)
    pins = read_pins(macros)
    print("spares: reading %s" % args.def_file)
    try:
        layout = read_layout(args.def_file)
    except (OSError, ValueError) as error:
        print("SPARES FAIL: %s" % error)
        sys.exit(1)
    components, nets = layout["components"], layout["nets"]
    print("spares: %d components, %d nets" % (len(components), len(nets)))
    missing = sorted({component[0] for component in components.values() if component[0] not in macros or component[0] not in pins})
    if missing:
        print("SPARES FAIL: masters missing from the LEF files: %s" % " ".join(missing[:10]))
        sys.exit(1)
    unknown = sorted("%s/%s" % (instance, pin) for connections in nets.values() for instance, pin in connections
                     if instance != "PIN" and (instance not in components or pin not in pins[components[instance][0]]))
    if unknown:
        print("SPARES FAIL: %d net connections name no instance pin, first %s" % (len(unknown), " ".join(unknown[:5])))
        sys.exit(1)
    failed = collections.Counter()

    def fail(check, message):
        failed[check] += 1
        print("SPARES FAIL: %s" % message)

    # Look up the net of every instance pin
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    # Find the islands
    for name in sorted(components):
        if name.startswith("spare_") and not SPARE.match(name) and not TIE.match(name):
            fail("names", "%s does not follow the spare naming" % name)
    islands = islands_of(layout, macros)
    spares = {name: (island, kind) for island, content in islands.items() for name, kind in content["spares"]}
    if not spares:
        print("SPARES FAIL: no spare cells named spare_<island>_<kind>_<n> in %s" % args.def_file)
        sys.exit(1)

    # Count by master, kind and island
    by_master = collections.Counter(components[name][0] for name in spares)
    by_kind = collections.Counter(kind for _, kind in spares.values())
    print("spares: %d spare cells in %d islands" % (len(spares), len(islands)))
    for master, count in sorted(by_master.items()):
        print("spares: master %-22s %4d" % (master, count))
    kinds = [kind for kind in KINDS if kind in by_kind] + sorted(set(by_kind) - set(KINDS))
    for kind in kinds:
        print("spares: kind   %-22s %4d" % (kind, by_kind[kind]))
    for island in sorted(islands):
        content = islands[island]
        counts = collections.Counter(kind for _, kind in content["spares"])
        print("spares: island %s at (%.2f, %.2f) um: %d spares (%s)" % (
            island, content["centre"][0], content["centre"][1], len(content["spares"]),
            ", ".join("%d %s" % (counts[kind], kind) for kind in kinds if counts[kind])))

    # Find each island's tie net, driven by its own tie cell alone
    tie_nets = {net for net, connections in nets.items()
                if any(macros[components[instance][0]]["class"] in ("CORE TIELOW", "CORE TIEHIGH")
                       for instance, _ in connections if instance in components)}
    tie_of = {}
    for island in sorted(islands):
        tie = islands[island]["tie"]
        if tie is None:
            fail("ties", "island %s has no tie cell spare_%s_tielo" % (island, island))
            continue
        master = components[tie][0]
        if macros[master]["class"] not in ("CORE TIELOW", "CORE TIEHIGH"):
            fail("ties", "%s is a %s, not a tie cell" % (tie, master))
            continue
        output = next(pin for pin, info in signal_pins(pins, master).items() if info["direction"] == "OUTPUT")
        net = net_of.get((tie, output))
        if net != "spare_%s_tie" % island:
            fail("ties", "%s drives net %s, not spare_%s_tie" % (tie, net, island))
            continue
        drivers = [(instance, pin) for instance, pin in nets[net] if instance != "PIN"
                   and pins[components[instance][0]][pin]["direction"] == "OUTPUT"]
        if drivers != [(tie, output)]:
            fail("ties", "tie net %s has drivers %s" % (net, " ".join("%s/%s" % d for d in drivers)))
            continue
        tie_of[island] = net
    for net in sorted(tie_of.values()):
        island = net.split("_")[1]
        for instance, pin in nets[net]:
            if instance != islands[island]["tie"] and spares.get(instance, (None,))[0] != island:
                fail("ties", "tie net %s also reaches %s %s outside island %s" % (net, instance, pin, island))

    def loads_of(net, owner):
        return [(instance, pin) for instance, pin in nets.get(net, []) if (instance, pin) != owner]

    def reaches_scan_only(net, seen):
        """Follow a net through buffers and inverters; true where it ends only on scan inputs or ports."""
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or pin == "SI":
                continue
            master = components[instance][0]
            direction = pins[master][pin]["direction"]
            if direction == "OUTPUT":
                continue
            if not PASS_THROUGH.match(master) or instance in seen:
                return False
            seen.add(instance)
            outputs = [net_of.get((instance, name)) for name, info in signal_pins(pins, master).items() if info["direction"] == "OUTPUT"]
            if not all(output and reaches_scan_only(output, seen) for output in outputs):
                return False
        return True

    # Check the inputs and outputs of every combinational spare and the pins of every spare flop
    checked = collections.Counter()
    for name in sorted(spares):
        island, kind = spares[name]
        master = components[name][0]
        cell_pins = signal_pins(pins, master)
        tie = tie_of.get(island)
        is_flop = any(info["use"] == "CLOCK" for info in cell_pins.values())
        if (kind == "flop") != is_flop or (is_flop and set(cell_pins) != FLOP_PINS):
            fail("pins", "%s is a %s, which does not fit its kind %s" % (name, master, kind))
            continue
        checked["flops" if is_flop else "gates"] += 1
        for pin, info in sorted(cell_pins.items()):
            net = net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                loads = loads_of(net, (name, pin))
                if not loads:
                    continue
                if is_flop and reaches_scan_only(net, set()):
                    continue
                fail("pins", "%s output %s drives %s" % (name, pin, " ".join("%s/%s" % load for load in loads[:4])))
            elif is_flop and pin in ("CLK", "SI", "SE"):
                if net is None:
                    fail("pins", "%s input %s is open" % (name, pin))
                elif net in tie_nets or TIE_NET.match(net):
                    fail("pins", "%s input %s is on tie net %s" % (name, pin, net))
            elif net is None:
                fail("pins", "%s input %s is open, not on its tie net spare_%s_tie" % (name, pin, island))
            elif tie is not None and net != tie:
                fail("pins", "%s input %s is on net %s, not on its tie net %s" % (name, pin, net, tie))
    print("spares: pins checked on %d combinational spares and %d spare flops" % (checked["gates"], checked["flops"]))

    # Measure the distance from every logic cell to its nearest island
    centres = {island: content["centre"] for island, content in islands.items()}
    cells = logic_cells(layout, macros, pins)
    if not cells:
        print("SPARES FAIL: no logic cells in %s" % args.def_file)
        sys.exit(1)
    nearest = nearest_islands([point for _, point in cells], centres)
    worst = max(range(len(cells)), key=lambda index: nearest[index][1])
    cell, point = cells[worst]
    island, distance, _ = nearest[worst]
    print("spares: %d logic cells, farthest %s at (%.2f, %.2f) is %.2f um from island %s" % (
        len(cells), cell, point[0], point[1], distance, island))
    if distance > args.distance:
        over = sum(1 for found in nearest if found[1] > args.distance)
        fail("distance", "logic cell %s is %.2f um from its nearest island %s, over %.1f um (%d cells over)" % (
            cell, distance, island, args.distance, over))

    # Count the spares in the islands within reach of each unit's cells
    served = collections.defaultdict(set)
    members = collections.Counter()
    for name, (x, y) in cells:
        unit = unit_of(name)
        if unit:
            members[unit] += 1
            for island, (cx, cy) in centres.items():
                if island not in served[unit] and math.hypot(x - cx, y - cy) <= args.distance:
                    served[unit].add(island)
    if not served:
        fail("units", "no logic cell carries a unit prefix")
    for unit in sorted(served):
        gates = sum(1 for island in served[unit] for _, kind in islands[island]["spares"] if kind != "flop")
        flops = sum(1 for island in served[unit] for _, kind in islands[island]["spares"] if kind == "flop")
        print("spares: unit %-22s %5d cells, islands %s: %d gates, %d flops" % (
            unit, members[unit], " ".join(sorted(served[unit])), gates, flops))
        if gates < args.gates or flops < args.flops:
            fail("units", "unit %s has %d gates and %d flops within reach, fewer than %d and %d" % (
                unit, gates, flops, args.gates, args.flops))

    # Write the islands table
    with open(args.table, "w") as table:
        table.write(".. Generated by checks/spares.py from %s. Do not edit.\n\n" % args.def_file)
        table.write(".. csv-table:: Spare cell islands\n   :header-rows: 1\n\n")
        rows = [["Island", "x (um)", "y (um)"] + kinds + ["Total"]]
        for island in sorted(islands):
            counts = collections.Counter(kind for _, kind in islands[island]["spares"])
            rows.append([island, "%.2f" % centres[island][0], "%.2f" % centres[island][1]]
                        + [str(counts[kind]) for kind in kinds] + [str(len(islands[island]["spares"]))])
        rows.append(["All", "", ""] + [str(by_kind[kind]) for kind in kinds] + [str(len(spares))])
        for row in rows:
            table.write("   %s\n" % ", ".join(row))
    print("spares: islands table in %s" % args.table)

    if failed:
        print("SPARES FAIL: by check, %s" % ", ".join("%s %d" % (check, failed[check]) for check in sorted(failed)))
        sys.exit(1)
    print("spares: pass, %d spares in %d islands, every logic cell within %.2f um of one, limit %.1f um" % (
        len(spares), len(islands), distance, args.distance))


if __name__ == "__main__":
    main()
