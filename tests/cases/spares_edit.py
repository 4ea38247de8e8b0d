# DEF edits for the spare cell cases

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from layout_read import read_lef  # noqa: E402
from spares import SPARE, changed_pins, logic_cells, read_layout, read_pins, signal_pins  # noqa: E402

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def arguments(name):
    parser = argparse.ArgumentParser(prog=name)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--distance", type=float, default=20.0)
    parser.add_argument("--start", help="layout that a metal-only change started from")
    return parser.parse_args()


def load(args):
    macros, _ = read_lef(args.lef)
    pins = read_pins(macros)
    layout = read_layout(args.def_file)
    layout["net_of"] = {connection: net for net, connections in layout["nets"].items() for connection in connections}
    return macros, pins, layout


def load_start(args):
    if not args.start:
        sys.exit("spares case: no start layout given with --start")
    start = read_layout(args.start)
    start["net_of"] = {connection: net for net, connections in start["nets"].items() for connection in connections}
    return start


def used_spares(layout, start, pins):
    """Return the spares with a pin that differs from the start layout, as the check finds them."""
    return {name for name in layout["components"] if SPARE.match(name) and changed_pins(start, layout, pins, name)}


def loads_of(layout, name, pin):
    net = layout["net_of"].get((name, pin))
    return [connection for connection in layout["nets"].get(net, []) if connection != (name, pin)]


def driving(layout, pins, names):
    """Return the combinational spares among the names whose output drives a load."""
    found = set()
    for name in names:
        if SPARE.match(name).group(2) == "flop":
            continue
        outputs = [pin for pin, info in signal_pins(pins, layout["components"][name][0]).items() if info["direction"] == "OUTPUT"]
        if any(loads_of(layout, name, pin) for pin in outputs):
            found.add(name)
    return found


def first_gate(layout, pins, among=None):
    """Return the first combinational spare by name, with its input and output pins, from a set if one is given."""
    for name in sorted(layout["components"]):
        if not SPARE.match(name) or SPARE.match(name).group(2) == "flop":
            continue
        if among is not None and name not in among:
            continue
        cell_pins = signal_pins(pins, layout["components"][name][0])
        inputs = sorted(pin for pin, info in cell_pins.items() if info["direction"] == "INPUT")
        outputs = sorted(pin for pin, info in cell_pins.items() if info["direction"] == "OUTPUT")
        if inputs and outputs:
            return name, inputs, outputs
    sys.exit("spares case: no combinational spare in the layout")


def nearest_logic(layout, macros, pins, name, wanted):
    """Return the logic cell nearest to an instance that has a connected pin of the wanted direction."""
    x, y = layout["components"][name][1:3]
    found = []
    for cell, point in logic_cells(layout, macros, pins):
        master = layout["components"][cell][0]
        for pin, info in sorted(signal_pins(pins, master).items()):
            net = layout["net_of"].get((cell, pin))
            if info["direction"] == wanted and info["use"] != "CLOCK" and net and not net.startswith("spare_"):
                found.append(((point[0] - x) ** 2 + (point[1] - y) ** 2, cell, pin, net))
                break
    if not found:
        sys.exit("spares case: no logic cell with a connected %s pin" % wanted.lower())
    return min(found)[1:]


def write(source, target, removed=(), added=None, dropped_cells=(), dropped_nets=(), new_nets=None):
    """Copy a DEF, taking pins off nets, putting pins on nets, and dropping cells and nets."""
    removed, added, new_nets = set(removed), added or {}, new_nets or {}
    dropped_cells, dropped_nets = set(dropped_cells), set(dropped_nets)
    section = None
    net = None
    skipping = False
    connections = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()

            # Adjust the counts and add the new nets
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = "COMPONENTS %d ;\n" % (int(words[1]) - len(dropped_cells))
            elif words[:1] == ["NETS"]:
                section = "NETS"
                line = "NETS %d ;\n" % (int(words[1]) - len(dropped_nets) + len(new_nets))
            elif words[:1] == ["END"] and words[1:2] == [section]:
                if section == "NETS":
                    for name, pairs in new_nets.items():
                        out.write("    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % pair for pair in pairs)))
                section = None
            elif section and words[:1] == ["-"]:
                net = words[1]
                skipping = net in (dropped_cells if section == "COMPONENTS" else dropped_nets)
                connections = section == "NETS"
                if connections and net in added:
                    line = line.replace("- %s " % net, "- %s %s " % (net, " ".join("( %s %s )" % pair for pair in added[net])), 1)

            # Drop whole statements, and pins from the connections of a net
            if skipping:
                if words and words[-1] == ";":
                    skipping = False
                continue
            if connections and section == "NETS":
                head, plus, tail = line.partition("+")
                head = PAIR.sub(lambda m: "" if m.group(1) in dropped_cells or (net, m.group(1), m.group(2)) in removed
                                else m.group(0), head)
                line = head + plus + tail
                if plus or ";" in head:
                    connections = False
            out.write(line)


def first_used_gate(case):
    """Load the case's layouts and give the first combinational spare that the change used to drive a load."""
    args = arguments(case)
    macros, pins, layout = load(args)
    start = load_start(args)
    driving_spares = driving(layout, pins, used_spares(layout, start, pins))
    if not driving_spares:
        sys.exit("%s: no used combinational spare drives a load in %s" % (case, args.def_file))
    spare, inputs, outputs = first_gate(layout, pins, driving_spares)
    return args, layout, start, spare, inputs, outputs


def edit_components(source, target, renames=None, moves=None):
    """Copy a DEF, renaming cells in their statements and connections, and moving cells by a step in um."""
    renames, moves = renames or {}, moves or {}
    section = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in moves:
                dx, dy = moves[words[1]]
                line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda m: "( %d %d )" % (
                    int(m.group(1)) + round(dx * 1000), int(m.group(2)) + round(dy * 1000)), line, count=1)
            if section == "COMPONENTS" and words[:1] == ["-"] and words[1] in renames:
                line = line.replace("- %s " % words[1], "- %s " % renames[words[1]], 1)
            elif section == "NETS":
                line = PAIR.sub(lambda m: "( %s %s )" % (renames.get(m.group(1), m.group(1)), m.group(2)), line)
            out.write(line)
