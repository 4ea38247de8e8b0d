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
KIND_CLASSES = [("xor", ["xor2"]), ("and-or", ["ao22", "ao21", "oa21"]), ("simple", ["inv", "nand2", "nor2", "and2", "or2"]),
                ("buffer", ["buf"]), ("flop", ["flop"])]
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
    """Return the placed components, the connections of the signal nets, in um, and the direction of each port."""
    layout = {"components": {}, "nets": {}, "ports": {}}
    scale = 1000.0
    section = None
    statement = []
    first_line = 0
    port = None
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue

            # Find the sections
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Keep only the direction of a port, which can stand on any line of it
            if section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    layout["ports"][port] = ""
                if port and "DIRECTION" in words[:-1]:
                    layout["ports"][port] = words[words.index("DIRECTION") + 1]
                if words[-1] == ";":
                    port = None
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


def open_layout(path, macros, pins):
    """Read a DEF and check that every master and instance pin in it is known, or fail."""
    print("spares: reading %s" % path)
    try:
        layout = read_layout(path)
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
    layout["net_of"] = {connection: net for net, connections in nets.items() for connection in connections}
    return layout


def drives(layout, pins, connection):
    instance, pin = connection
    if instance == "PIN":
        return layout["ports"].get(pin) in ("INPUT", "INOUT")
    return pins[layout["components"][instance][0]][pin]["direction"] in ("OUTPUT", "INOUT")


def drivers_of(layout, pins, net):
    return sorted(connection for connection in layout["nets"].get(net, []) if drives(layout, pins, connection))


def pin_states(layout, pins, name):
    """Return each signal pin of a cell with its net, and for an output the net's loads.

    An input is judged by its net alone, so that a spare does not count as used
    when a neighbour leaves its tie net, or when a wrong driver joins that net,
    which the tie rules report once. An output net without loads counts as open."""
    states = {}
    for pin, info in signal_pins(pins, layout["components"][name][0]).items():
        net = layout["net_of"].get((name, pin))
        if info["direction"] == "OUTPUT":
            loads = tuple(sorted(connection for connection in layout["nets"].get(net, []) if connection != (name, pin)))
            states[pin] = (net if loads else None, loads)
        else:
            states[pin] = (net,)
    return states


def changed_pins(start, changed, pins, name):
    before, after = pin_states(start, pins, name), pin_states(changed, pins, name)
    return [pin for pin in sorted(after) if after[pin] != before.get(pin)]


class Spares:
    """The islands of one layout, with the rules for their tie cells and unused spares."""

    def __init__(self, layout, macros, pins):
        self.layout, self.macros, self.pins = layout, macros, pins
        self.components, self.nets, self.net_of = layout["components"], layout["nets"], layout["net_of"]
        self.failed = collections.Counter()

    def fail(self, check, message):
        self.failed[check] += 1
        print("SPARES FAIL: %s" % message)

    def find(self, def_file):
        for name in sorted(self.components):
            if name.startswith("spare_") and not SPARE.match(name) and not TIE.match(name):
                self.fail("names", "%s does not follow the spare naming" % name)
        self.islands = islands_of(self.layout, self.macros)
        self.spares = {name: (island, kind) for island, content in self.islands.items() for name, kind in content["spares"]}
        if not self.spares:
            print("SPARES FAIL: no spare cells named spare_<island>_<kind>_<n> in %s" % def_file)
            sys.exit(1)
        by_kind = collections.Counter(kind for _, kind in self.spares.values())
        self.kinds = [kind for kind in KINDS if kind in by_kind] + sorted(set(by_kind) - set(KINDS))

    def print_counts(self, used=None):
        by_master = collections.Counter(self.components[name][0] for name in self.spares)
        by_kind = collections.Counter(kind for _, kind in self.spares.values())
        print("spares: %d spare cells in %d islands" % (len(self.spares), len(self.islands)))
        for master, count in sorted(by_master.items()):
            print("spares: master %-22s %4d" % (master, count))
        for kind in self.kinds:
            print("spares: kind   %-22s %4d" % (kind, by_kind[kind]))
        for island in sorted(self.islands):
            content = self.islands[island]
            if used is None:
                counts = collections.Counter(kind for _, kind in content["spares"])
                print("spares: island %s at (%.2f, %.2f) um: %d spares (%s)" % (
                    island, content["centre"][0], content["centre"][1], len(content["spares"]),
                    ", ".join("%d %s" % (counts[kind], kind) for kind in self.kinds if counts[kind])))
                continue
            counts = collections.Counter(kind for name, kind in content["spares"] if name not in used)
            print("spares: island %s at (%.2f, %.2f) um: %d unused (%s), %d used" % (
                island, content["centre"][0], content["centre"][1], sum(counts.values()),
                ", ".join("%d %s" % (counts[kind], kind) for kind in self.kinds if counts[kind]),
                sum(1 for name, _ in content["spares"] if name in used)))

    def check_ties(self):
        """Find each island's tie net, driven by its own tie cell alone."""
        components, nets, macros, pins = self.components, self.nets, self.macros, self.pins
        self.tie_nets = {net for net, connections in nets.items()
                         if any(macros[components[instance][0]]["class"] in ("CORE TIELOW", "CORE TIEHIGH")
                                for instance, _ in connections if instance in components)}
        self.tie_of = {}
        for island in sorted(self.islands):
            tie = self.islands[island]["tie"]
            if tie is None:
                self.fail("ties", "island %s has no tie cell spare_%s_tielo" % (island, island))
                continue
            master = components[tie][0]
            if macros[master]["class"] not in ("CORE TIELOW", "CORE TIEHIGH"):
                self.fail("ties", "%s is a %s, not a tie cell" % (tie, master))
                continue
            output = next(pin for pin, info in signal_pins(pins, master).items() if info["direction"] == "OUTPUT")
            net = self.net_of.get((tie, output))
            if net != "spare_%s_tie" % island:
                self.fail("ties", "%s drives net %s, not spare_%s_tie" % (tie, net, island))
                continue
            drivers = [(instance, pin) for instance, pin in nets[net] if instance != "PIN"
                       and pins[components[instance][0]][pin]["direction"] == "OUTPUT"]
            if drivers != [(tie, output)]:
                self.fail("ties", "tie net %s has drivers %s" % (net, " ".join("%s/%s" % d for d in drivers)))
                continue
            self.tie_of[island] = net
        for net in sorted(self.tie_of.values()):
            island = net.split("_")[1]
            for instance, pin in nets[net]:
                if instance != self.islands[island]["tie"] and self.spares.get(instance, (None,))[0] != island:
                    self.fail("ties", "tie net %s also reaches %s %s outside island %s" % (net, instance, pin, island))

    def loads_of(self, net, owner):
        return [(instance, pin) for instance, pin in self.nets.get(net, []) if (instance, pin) != owner]

    def reaches_scan_only(self, net, seen):
        """Follow a net through buffers and inverters; true where it ends only on scan inputs or ports."""
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN" or pin == "SI":
                continue
            master = self.components[instance][0]
            direction = self.pins[master][pin]["direction"]
            if direction == "OUTPUT":
                continue
            if not PASS_THROUGH.match(master) or instance in seen:
                return False
            seen.add(instance)
            outputs = [self.net_of.get((instance, name)) for name, info in signal_pins(self.pins, master).items()
                       if info["direction"] == "OUTPUT"]
            if not all(output and self.reaches_scan_only(output, seen) for output in outputs):
                return False
        return True

    def kind_fits(self, name):
        """Return whether a spare is a flop, or None where its master does not fit its kind."""
        _, kind = self.spares[name]
        master = self.components[name][0]
        cell_pins = signal_pins(self.pins, master)
        is_flop = any(info["use"] == "CLOCK" for info in cell_pins.values())
        if (kind == "flop") != is_flop or (is_flop and set(cell_pins) != FLOP_PINS):
            self.fail("pins", "%s is a %s, which does not fit its kind %s" % (name, master, kind))
            return None
        return is_flop

    def check_unused(self, name, is_flop):
        island, _ = self.spares[name]
        tie = self.tie_of.get(island)
        for pin, info in sorted(signal_pins(self.pins, self.components[name][0]).items()):
            net = self.net_of.get((name, pin))
            if info["direction"] == "OUTPUT":
                loads = self.loads_of(net, (name, pin))
                if not loads:
                    continue
                if is_flop and self.reaches_scan_only(net, set()):
                    continue
                self.fail("pins", "%s output %s drives %s" % (name, pin, " ".join("%s/%s" % load for load in loads[:4])))
            elif is_flop and pin in ("CLK", "SI", "SE"):
                if net is None:
                    self.fail("pins", "%s input %s is open" % (name, pin))
                elif net in self.tie_nets or TIE_NET.match(net):
                    self.fail("pins", "%s input %s is on tie net %s" % (name, pin, net))
            elif net is None:
                self.fail("pins", "%s input %s is open, not on its tie net spare_%s_tie" % (name, pin, island))
            elif tie is not None and net != tie:
                self.fail("pins", "%s input %s is on net %s, not on its tie net %s" % (name, pin, net, tie))

    def check_used(self, start, name, is_flop, moved):
        """Judge a spare that the change connected, against its own pins in the start layout."""
        for pin, info in sorted(signal_pins(self.pins, self.components[name][0]).items()):
            net = self.net_of.get((name, pin))
            before = start["net_of"].get((name, pin))
            if info["direction"] == "OUTPUT":
                loads = self.loads_of(net, (name, pin))
                lost = [load for load in start["nets"].get(before, []) if load != (name, pin) and load not in loads]
                if net and (net in self.tie_nets or TIE_NET.match(net)):
                    self.fail("used", "used spare %s output %s drives tie net %s" % (name, pin, net))
                elif is_flop and lost:
                    self.fail("used", "used spare %s output %s no longer drives %s as in the start layout" % (
                        name, pin, " ".join("%s/%s" % load for load in lost[:4])))
                elif is_flop and self.reaches_scan_only(net, set()):
                    self.fail("used", "used spare %s output %s drives only scan inputs (%s)" % (name, pin, moved))
                elif not loads:
                    self.fail("used", "used spare %s output %s drives no load (%s)" % (name, pin, moved))
            elif net is None:
                self.fail("used", "used spare %s input %s is open" % (name, pin))
            elif is_flop and pin in ("CLK", "SI", "SE") and net != before:
                self.fail("used", "used spare %s input %s is on net %s, not on %s as in the start layout" % (name, pin, net, before))
            elif is_flop and pin in ("CLK", "SI", "SE") and drivers_of(self.layout, self.pins, net) != drivers_of(start, self.pins, net):
                self.fail("used", "used spare %s input %s is on net %s, which has other drivers than in the start layout" % (
                    name, pin, net))
            elif not drivers_of(self.layout, self.pins, net):
                self.fail("used", "used spare %s input %s is on net %s, which has no driver" % (name, pin, net))


def reach(spares, counted, limit, def_file):
    """Return the logic cells with their nearest island, and each unit's cells, farthest cell, and islands and
    gates and flops within reach. With a set of counted spares, only islands and spares in it are taken."""
    centres = {island: content["centre"] for island, content in spares.islands.items()
               if counted is None or any(name in counted for name, _ in content["spares"])}
    cells = logic_cells(spares.layout, spares.macros, spares.pins)
    if not cells:
        print("SPARES FAIL: no logic cells in %s" % def_file)
        sys.exit(1)
    nearest = nearest_islands([point for _, point in cells], centres)
    served = collections.defaultdict(set)
    members = collections.Counter()
    farthest = collections.defaultdict(float)
    for (name, (x, y)), found in zip(cells, nearest):
        unit = unit_of(name)
        if unit:
            members[unit] += 1
            farthest[unit] = max(farthest[unit], found[1])
            for island, (cx, cy) in centres.items():
                if island not in served[unit] and math.hypot(x - cx, y - cy) <= limit:
                    served[unit].add(island)
    counts = {}
    for unit in served:
        kinds = [kind for island in served[unit] for name, kind in spares.islands[island]["spares"]
                 if counted is None or name in counted]
        counts[unit] = (sum(1 for kind in kinds if kind != "flop"), sum(1 for kind in kinds if kind == "flop"))
    return {"cells": cells, "nearest": nearest, "centres": centres, "served": served, "members": members,
            "farthest": farthest, "counts": counts}


def check_start(args, macros, pins):
    layout = open_layout(args.def_file, macros, pins)
    spares = Spares(layout, macros, pins)
    spares.find(args.def_file)
    spares.print_counts()
    spares.check_ties()

    # Check the inputs and outputs of every combinational spare and the pins of every spare flop
    checked = collections.Counter()
    for name in sorted(spares.spares):
        is_flop = spares.kind_fits(name)
        if is_flop is None:
            continue
        checked["flops" if is_flop else "gates"] += 1
        spares.check_unused(name, is_flop)
    print("spares: pins checked on %d combinational spares and %d spare flops" % (checked["gates"], checked["flops"]))

    # Measure the distance from every logic cell to its nearest island
    found = reach(spares, None, args.distance, args.def_file)
    cells, nearest = found["cells"], found["nearest"]
    worst = max(range(len(cells)), key=lambda index: nearest[index][1])
    cell, point = cells[worst]
    island, distance, _ = nearest[worst]
    print("spares: %d logic cells, farthest %s at (%.2f, %.2f) is %.2f um from island %s" % (
        len(cells), cell, point[0], point[1], distance, island))
    if distance > args.distance:
        over = sum(1 for item in nearest if item[1] > args.distance)
        spares.fail("distance", "logic cell %s is %.2f um from its nearest island %s, over %.1f um (%d cells over)" % (
            cell, distance, island, args.distance, over))

    # Count the spares in the islands within reach of each unit's cells
    served = found["served"]
    if not served:
        spares.fail("units", "no logic cell carries a unit prefix")
    for unit in sorted(served):
        gates, flops = found["counts"][unit]
        print("spares: unit %-22s %5d cells, islands %s: %d gates, %d flops" % (
            unit, found["members"][unit], " ".join(sorted(served[unit])), gates, flops))
        if gates < args.gates or flops < args.flops:
            spares.fail("units", "unit %s has %d gates and %d flops within reach, fewer than %d and %d" % (
                unit, gates, flops, args.gates, args.flops))

    # Count the spares by class in the islands within a distance of the centre of the cells that a pattern names
    for pattern, limit, needs in args.near or []:
        limit, needed = float(limit), parse_needs(needs)
        points = [point for name, point in cells if re.search(pattern, name.replace("\\", ""))]
        if not points:
            spares.fail("near", "no logic cell matches %s" % pattern)
            continue
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        near = sorted(island for island, (cx, cy) in found["centres"].items()
                      if math.hypot(middle[0] - cx, middle[1] - cy) <= limit)
        kinds_near = collections.Counter(kind for island in near for _, kind in spares.islands[island]["spares"])
        have = {label: sum(kinds_near[kind] for kind in kinds) for label, kinds in KIND_CLASSES}
        print("spares: %d cells match %s, about (%.2f, %.2f), islands within %.0f um %s: %s" % (
            len(points), pattern, middle[0], middle[1], limit, " ".join(near),
            ", ".join("%d %s" % (have[label], label) for label, _ in KIND_CLASSES)))
        short = ["%d %s against %d" % (have[label], label, needed[label]) for label, _ in KIND_CLASSES
                 if have[label] < needed.get(label, 0)]
        if short:
            spares.fail("near", "the islands about the cells that match %s within %.0f um are short of %s" % (
                pattern, limit, ", ".join(short)))

    # Write the islands table
    kinds, islands, centres = spares.kinds, spares.islands, found["centres"]
    by_kind = collections.Counter(kind for _, kind in spares.spares.values())
    with open(args.table, "w") as table:
        table.write(".. Generated by checks/spares.py from %s. Do not edit.\n\n" % args.def_file)
        table.write(".. csv-table:: Spare cell islands\n   :header-rows: 1\n\n")
        rows = [["Island", "x (um)", "y (um)"] + kinds + ["Total"]]
        for island in sorted(islands):
            counts = collections.Counter(kind for _, kind in islands[island]["spares"])
            rows.append([island, "%.2f" % centres[island][0], "%.2f" % centres[island][1]]
                        + [str(counts[kind]) for kind in kinds] + [str(len(islands[island]["spares"]))])
        rows.append(["All", "", ""] + [str(by_kind[kind]) for kind in kinds] + [str(len(spares.spares))])
        for row in rows:
            table.write("   %s\n" % ", ".join(row))
    print("spares: islands table in %s" % args.table)

    if spares.failed:
        print("SPARES FAIL: by check, %s" % ", ".join("%s %d" % (check, spares.failed[check]) for check in sorted(spares.failed)))
        sys.exit(1)
    print("spares: pass, %d spares in %d islands, every logic cell within %.2f um of one, limit %.1f um" % (
        len(spares.spares), len(islands), distance, args.distance))


def placement(component):
    if component is None:
        return "absent"
    master, x, y, orient = component
    return "%s at (%.3f, %.3f) %s" % (master, x, y, orient)


def literal(name):
    return "``%s``" % name if name else "open"


def quoted(field):
    return '"%s"' % field.replace('"', '""') if any(mark in field for mark in ',"') else field


def renamed_flops(start, changed):
    """Give the changed layout's new name of each start spare flop that stands there under another name, and
    rename it back in the changed layout."""
    lost = {name: component for name, component in start["components"].items() if name not in changed["components"]}
    new = {}
    for name, component in changed["components"].items():
        if name not in start["components"]:
            new.setdefault(component, []).append(name)
    renamed = {}
    for name, component in lost.items():
        match = SPARE.match(name)
        if match and match.group(2) == "flop" and len(new.get(component, [])) == 1:
            renamed[new[component][0]] = name
    for new_name, name in renamed.items():
        changed["components"][name] = changed["components"].pop(new_name)
        for net, connections in changed["nets"].items():
            changed["nets"][net] = [(name if instance == new_name else instance, pin) for instance, pin in connections]
    if renamed:
        changed["net_of"] = {connection: net for net, connections in changed["nets"].items() for connection in connections}
    return renamed


def check_changed(args, macros, pins):
    start = open_layout(args.start, macros, pins)
    changed = open_layout(args.def_file, macros, pins)

    # A used spare flop may take its register's name: pair it by master and place
    renamed = renamed_flops(start, changed)
    for new_name, name in sorted(renamed.items()):
        print("spares: %s is named %s in %s" % (name, new_name, args.def_file))

    # Hold every cell to its master and place in the start layout
    names = sorted(set(start["components"]) | set(changed["components"]))
    differences = [name for name in names if start["components"].get(name) != changed["components"].get(name)]
    if differences:
        for name in differences[:5]:
            print("SPARES FAIL: cell %s is %s in the start layout and %s in %s" % (
                name, placement(start["components"].get(name)), placement(changed["components"].get(name)), args.def_file))
        print("SPARES FAIL: %d cells added, removed, moved or given another master, which a metal-only change must not do"
              % len(differences))
        sys.exit(1)
    print("spares: all %d cells at their start master and place" % len(names))

    # Take a spare as used where one of its pins differs from the start
    spares = Spares(changed, macros, pins)
    spares.find(args.def_file)
    used = {}
    for name in sorted(spares.spares):
        moves = []
        for pin in changed_pins(start, changed, pins, name):
            before, after = start["net_of"].get((name, pin)), changed["net_of"].get((name, pin))
            if before == after:
                moves.append("%s on %s with other loads" % (pin, after))
            else:
                moves.append("%s from %s to %s" % (pin, before or "open", after or "open"))
        if moves:
            used[name] = ", ".join(moves)
    spares.print_counts(used)
    spares.check_ties()

    # List the used spares with the net on each pin
    kinds = spares.kinds
    order = sorted(used, key=lambda name: (spares.spares[name][0], kinds.index(spares.spares[name][1]), name))
    listed = {}
    for name in order:
        island, kind = spares.spares[name]
        listed[name] = [(pin, changed["net_of"].get((name, pin)))
                        for pin in sorted(signal_pins(pins, changed["components"][name][0]))]
        print("spares: used %s %-5s %s: %s" % (island, kind, name, ", ".join("%s %s" % (pin, net or "open") for pin, net in listed[name])))
    print("spares: %d of %d spares used" % (len(used), len(spares.spares)))

    # Hold unused spares to the rules of the start layout, and used ones to theirs
    checked = collections.Counter()
    for name in sorted(spares.spares):
        is_flop = spares.kind_fits(name)
        if is_flop is None:
            continue
        if name in used:
            checked["used"] += 1
            spares.check_used(start, name, is_flop, used[name])
        else:
            checked["flops" if is_flop else "gates"] += 1
            spares.check_unused(name, is_flop)
    print("spares: pins checked on %d unused combinational spares, %d unused spare flops and %d used spares" % (
        checked["gates"], checked["flops"], checked["used"]))

    # Report the distance and reach that the unused spares leave, without a limit,
    # because a metal-only change may use up the spares around a unit
    unused = set(spares.spares) - set(used)
    found = reach(spares, unused, args.distance, args.def_file)
    cells, nearest = found["cells"], found["nearest"]
    worst = max(range(len(cells)), key=lambda index: nearest[index][1])
    cell, point = cells[worst]
    island, distance, _ = nearest[worst]
    print("spares: %d logic cells, farthest %s at (%.2f, %.2f) is %.2f um from island %s, the nearest with unused spares" % (
        len(cells), cell, point[0], point[1], distance, island))
    over = sum(1 for item in nearest if item[1] > args.distance)
    if over:
        print("spares: note, %d logic cells are over %.1f um from an island with unused spares" % (over, args.distance))
    served = found["served"]
    for unit in sorted(served):
        gates, flops = found["counts"][unit]
        print("spares: unit %-22s %5d cells, islands %s: %d unused gates, %d unused flops" % (
            unit, found["members"][unit], " ".join(sorted(served[unit])), gates, flops))
        if gates < args.gates or flops < args.flops:
            print("spares: note, unit %s has %d unused gates and %d unused flops within reach, fewer than %d and %d" % (
                unit, gates, flops, args.gates, args.flops))

    # Write the tables of the islands, the used spares and the reach
    islands = spares.islands
    with open(args.table, "w") as table:
        table.write(".. Generated by checks/spares.py from %s against %s. Do not edit.\n\n" % (args.def_file, args.start))
        table.write(".. csv-table:: Spare cell islands after the change, unused spares by kind\n   :header-rows: 1\n\n")
        rows = [["Island", "x (um)", "y (um)"] + kinds + ["Used", "Total"]]
        totals = collections.Counter()
        for island in sorted(islands):
            counts = collections.Counter(kind for name, kind in islands[island]["spares"] if name not in used)
            count_used = sum(1 for name, _ in islands[island]["spares"] if name in used)
            totals.update(counts)
            totals["used"] += count_used
            centre_x, centre_y = islands[island]["centre"]
            rows.append([island, "%.2f" % centre_x, "%.2f" % centre_y] + [str(counts[kind]) for kind in kinds]
                        + [str(count_used), str(len(islands[island]["spares"]))])
        rows.append(["All", "", ""] + [str(totals[kind]) for kind in kinds] + [str(totals["used"]), str(len(spares.spares))])
        for row in rows:
            table.write("   %s\n" % ", ".join(row))

        if used:
            table.write("\n.. csv-table:: Spare cells used by the change\n   :header-rows: 1\n\n")
            table.write("   Island, Kind, Cell, Nets\n")
            for name in order:
                island, kind = spares.spares[name]
                nets = ", ".join("%s %s" % (pin, literal(net)) for pin, net in listed[name])
                table.write("   %s, %s, %s, %s\n" % (island, kind, literal(name), quoted(nets)))
        else:
            table.write("\nThe change uses no spare cell.\n")

        table.write("\n.. csv-table:: Unused spares within %.1f um of each unit\n   :header-rows: 1\n\n" % args.distance)
        table.write("   Unit, Logic cells, Farthest cell (um), Islands, Gates, Flops\n")
        for unit in sorted(served):
            gates, flops = found["counts"][unit]
            table.write("   %s, %d, %.2f, %d, %d, %d\n" % (
                quoted(unit), found["members"][unit], found["farthest"][unit], len(served[unit]), gates, flops))
        table.write("   All logic cells, %d, %.2f, %d, %d, %d\n" % (
            len(cells), distance, len(found["centres"]), sum(1 for name in unused if spares.spares[name][1] != "flop"),
            sum(1 for name in unused if spares.spares[name][1] == "flop")))
    print("spares: islands, used spares and reach in %s" % args.table)

    if spares.failed:
        print("SPARES FAIL: by check, %s" % ", ".join("%s %d" % (check, spares.failed[check]) for check in sorted(spares.failed)))
        sys.exit(1)
    print("spares: pass, %d of %d spares used, %d unused left in %d islands" % (
        len(used), len(spares.spares), len(unused), len(found["centres"])))


def parse_needs(text):
    """Read needs such as and-or=24,simple=74,flop=1 into counts by class."""
    classes = [label for label, _ in KIND_CLASSES]
    needed = {}
    for item in text.split(","):
        label, _, count = item.partition("=")
        if label not in classes or not count.isdigit():
            sys.exit("spares: need %s is not CLASS=COUNT with a class of %s" % (item, ", ".join(classes)))
        needed[label] = int(count)
    return needed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True, help="reStructuredText table of the islands to write")
    parser.add_argument("--start", help="layout that a metal-only change started from, which makes def_file the changed layout")
    parser.add_argument("--distance", type=float, default=20.0, help="largest distance in um from a logic cell to an island")
    parser.add_argument("--gates", type=int, default=40, help="fewest combinational spares near each unit")
    parser.add_argument("--flops", type=int, default=8, help="fewest spare flops near each unit")
    parser.add_argument("--near", nargs=3, action="append", metavar=("PATTERN", "UM", "NEEDS"),
                        help="fewest spares by class (such as and-or=24,simple=74,flop=1) in the islands within UM of "
                             "the centre of the cells whose names match PATTERN")
    args = parser.parse_args()

    print("spares: reading %d LEF files" % len(args.lef))
    macros, _ = read_lef(args.lef)
    pins = read_pins(macros)
    if args.start:
        check_changed(args, macros, pins)
    else:
        check_start(args, macros, pins)


if __name__ == "__main__":
    main()
