#!/usr/bin/env python3
# Early-release change on a routed layout's spare cells

import argparse
import collections
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from spares import read_layout  # noqa: E402
from liberty_pins import read_pins  # noqa: E402

SPARE = re.compile(r"spare_(i\d\d)_([a-z][a-z0-9]*)_(\d+)$")
SPARE_MASTERS = {
    "inv": "INVx2_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R", "ao21": "AO21x1_ASAP7_75t_R",
    "oa21": "OA21x2_ASAP7_75t_R", "flop": "SDFHx1_ASAP7_75t_R",
}
KIND_OF = {master: kind for kind, master in SPARE_MASTERS.items()}

# Registers of the change: the changed ones keep their cells, the new ones take spare flops
CHANGED = {
    "limit": ["u_calendar.u_bound.limit_end_q[2][%d]" % bit for bit in range(9)],
    "window": ["u_calendar.u_bound.window_end[%d]" % bit for bit in range(10)],
    "drain": ["u_calendar.drain_slot[%d]" % bit for bit in range(10)],
    "rdata": ["u_regs.rdata_q[0]"],
}
NEW = {
    "early": ["u_calendar.early"],
    "early_en": ["u_regs.early_en_q"],
    "idle": ["u_release.idle_count_q[%d]" % bit for bit in range(5)],
}

# Units that the change touches, by the registers that its gates sit between
UNITS = {
    "bound": "u_calendar.u_bound.",
    "regs": "u_regs.",
    "release": "u_release.",
}


def fail(message):
    print("metal-eco: FAIL, %s" % message)
    sys.exit(1)


# ---- Liberty: pin directions and output functions ----

def compile_function(text):
    """Turn a Liberty function into a Python expression over 0/1 bit masks."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text.replace(" ", ""))
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(ALL ^ %s)" % primary()
        if token == "(":
            inner = expression()
            position += 1
            result = "(%s)" % inner
        else:
            result = "v['%s']" % token
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            result = "(ALL ^ %s)" % result
        return result

    def term():
        nonlocal position
        result = primary()
        while position < len(tokens) and tokens[position] in ("*", "&", "^"):
            operator = tokens[position]
            position += 1
            result = "(%s %s %s)" % (result, "^" if operator == "^" else "&", primary())
        return result

    def expression():
        nonlocal position
        result = term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            result = "(%s | %s)" % (result, term())
        return result

    return compile(expression(), text, "eval")


# ---- The routed layout as a netlist ----

class Layout:
    def __init__(self, def_path, liberty):
        layout = read_layout(def_path)
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.liberty = liberty
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                self.net_of[(instance, pin)] = net
                master = self.components[instance][0]
                direction = liberty.get(master, {}).get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.registers = {}
        for name in self.components:
            plain = name.replace("\\", "")
            match = re.match(r"(.*)\$_[A-Z0-9_]+_$", plain)
            if match:
                self.registers[match.group(1)] = name

    def place(self, instance):
        return self.components[instance][1:3]

    def register(self, name):
        if name not in self.registers:
            fail("no register %s in the starting layout" % name)
        return self.registers[name]

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            fail("%s has no net on %s" % (instance, pin))
        return net

    def function(self, net, variables, memo, depth=0):
        """Give the net's truth table over the variables' nets, or None outside their cone."""
        if net in variables:
            return variables[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = self.driver.get(net)
        if driver is None or driver[0] == "PIN" or depth > 12:
            return None
        instance, pin = driver
        cell = self.liberty.get(self.components[instance][0], {})
        text = cell.get(pin, {}).get("function")
        if not text:
            return None
        inputs = {}
        for name, attributes in cell.items():
            if attributes.get("direction") != "input":
                continue
            source = self.net_of.get((instance, name))
            value = self.function(source, variables, memo, depth + 1) if source else None
            if value is None:
                return None
            inputs[name] = value
        memo[net] = eval(compile_function(text), {"ALL": variables["ALL"]}, {"v": inputs})
        return memo[net]


def truth_tables(names):
    """Give each of the variables its column of a full truth table, as bit masks."""
    rows = 1 << len(names)
    tables = {"ALL": (1 << rows) - 1}
    for index, name in enumerate(names):
        tables[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    return tables


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ---- Terms that the change reads ----

def reset_nets(layout):
    """Give every net that computes the core reset, with its polarity (1 for rst, 0 for its complement)."""
    stage = layout.register("u_rst_sync_core.stage2_q")
    stage_n = layout.pin_net(stage, "QN")
    names = ["test_mode", "rst_n", stage_n]
    tables = truth_tables(names)
    variables = {"ALL": tables["ALL"], "test_mode": tables["test_mode"], "rst_n": tables["rst_n"],
                 stage_n: tables[stage_n]}
    reset = (tables["test_mode"] & (tables["ALL"] ^ tables["rst_n"])) | ((tables["ALL"] ^ tables["test_mode"]) & tables[stage_n])

    # Walk forward from the three sources through combinational cells
    found = {}
    memo = {}
    frontier = [net for net in layout.nets if layout.driver.get(net) == ("PIN", "test_mode")
                or layout.driver.get(net) == ("PIN", "rst_n")] + [stage_n]
    seen = set(frontier)
    for _ in range(8):
        following = []
        for net in frontier:
            value = layout.function(net, variables, memo)
            if value == reset:
                found[net] = 1
            elif value == tables["ALL"] ^ reset:
                found[net] = 0
            for instance, _pin in layout.loads[net]:
                master = layout.components[instance][0]
                if re.match(r"(SDF|DFF|ICG|spare)", master) or SPARE.match(instance):
                    continue
                for pin, attributes in layout.liberty.get(master, {}).items():
                    if attributes.get("direction") == "output":
                        out = layout.net_of.get((instance, pin))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
        frontier = following
    return found


def true_net(layout, register):
    """Give the output of an inverter on the register's QN net, which is the register's value."""
    qn = layout.pin_net(register, "QN")
    for instance, pin in layout.loads[qn]:
        master = layout.components[instance][0]
        if re.match(r"INV", master) and not SPARE.match(instance):
            net = layout.net_of.get((instance, "Y"))
            if net:
                return net
    return None


def free_spares(layout):
    spares = collections.defaultdict(list)
    for name, (master, x, y, _orient) in layout.components.items():
        match = SPARE.match(name)
        if match:
            spares[match.group(2)].append((name, match.group(1), (x, y)))
    return spares


class Ports:
    """Ports of the change's logic, each bound to a net of the layout."""

    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.lines = []

    def register_input(self, layout, signal, register, want_true=True):
        instance = layout.register(register)
        net = true_net(layout, instance) if want_true else None
        port = "p_" + re.sub(r"\W+", "_", signal).strip("_")
        if net:
            self.inputs.append((port + "_q", net, register))
            self.lines.append("    wire %s = %s_q;" % (signal, port))
        else:
            self.inputs.append((port + "_n", layout.pin_net(instance, "QN"), register))
            self.lines.append("    wire %s = ~%s_n;" % (signal, port))

    def net_input(self, signal, net, source):
        port = "p_" + re.sub(r"\W+", "_", signal).strip("_")
        self.inputs.append((port, net, source))
        self.lines.append("    wire %s = %s;" % (signal, port))

    def output(self, signal, target):
        port = re.sub(r"\W+", "_", signal).strip("_")
        self.outputs.append((port, target))
        return port


def logic_loads(layout, net):
    """Give the loads of a net that compute with it, past repair's buffers, without scan inputs."""
    found = []
    for instance, pin in layout.loads[net]:
        master = layout.components[instance][0]
        if pin == "SI":
            continue
        if master.startswith("BUF") and not SPARE.match(instance):
            found.extend(logic_loads(layout, layout.pin_net(instance, "Y")))
            continue
        found.append((instance, pin))
    return found


def register_names(path, flops):
    """Give each spare flop that a new register takes the register's instance name in the changed RTL's netlist."""
    with open(path) as netlist:
        text = netlist.read()
    names = {}
    for register, spare in flops.items():
        found = sorted(set(re.findall(r"\\?(%s\$_[A-Z0-9_]+_)\s" % re.escape(register), text)))
        if len(found) != 1:
            fail("%s is named %d times in %s" % (register, len(found), path))
        names[spare] = found[0]
    return names


def prepare(args, liberty):
    layout = Layout(args.def_file, liberty)
    ports = Ports()
    spares = free_spares(layout)
    resets = reset_nets(layout)
    print("metal-eco: %d nets compute the core reset (%d of them its complement)" % (
        len(resets), sum(1 for polarity in resets.values() if not polarity)))
    if not resets:
        fail("no net computes the core reset")

    # Place each unit by its registers
    unit_places = {}
    for unit, prefix in UNITS.items():
        points = [layout.place(instance) for register, instance in layout.registers.items()
                  if register.startswith(prefix)]
        unit_places[unit] = centre(points)

    # Take the reset net nearest each unit, driven by an ordinary cell
    def nearest_reset(unit):
        best = None
        for net, polarity in resets.items():
            driver = layout.driver.get(net)
            if not driver or driver[0] == "PIN":
                continue
            reach = distance(layout.place(driver[0]), unit_places[unit])
            if best is None or reach < best[0]:
                best = (reach, net, polarity)
        return best

    for unit in UNITS:
        reach, net, polarity = nearest_reset(unit)
        ports.net_input("%s_reset" % unit, net, "core reset")
        ports.lines[-1] = "    wire %s_rst = %sp_%s_reset;" % (unit, "" if polarity else "~", unit)
        print("metal-eco: %s reads the core reset from %s (%s), %.1f um away" % (
            unit, net, "asserted high" if polarity else "asserted low", reach))

    # Give the new registers spare flops near the registers that they read
    near = {
        "early": centre([layout.place(layout.register("u_calendar.u_bound.limit_end_q[2][%d]" % bit)) for bit in range(10)]),
        "early_en": centre([layout.place(layout.register(name)) for name in
                            ["u_regs.addr_q[0]", "u_regs.wdata_q[0]", "u_regs.state_q[0]", "u_regs.rdata_q[0]"]]),
        "idle": layout.place(layout.register("u_release.head_valid_q")),
    }
    flops = {}
    taken = set()
    for group, registers in NEW.items():
        for register in registers:
            choice = min((spare for spare in spares["flop"] if spare[0] not in taken),
                         key=lambda spare: distance(spare[2], near[group]))
            taken.add(choice[0])
            flops[register] = choice[0]
            print("metal-eco: %s takes spare flop %s, %.1f um from its unit" % (
                register, choice[0], distance(choice[2], near[group])))

    def new_register(signal, register):
        net = layout.pin_net(flops[register], "QN")
        port = "p_" + re.sub(r"\W+", "_", signal).strip("_") + "_n"
        ports.inputs.append((port, net, register))
        ports.lines.append("    wire %s = ~%s;" % (signal, port))

    # Bound unit: the limit's step, and the window's end as the drain takes it
    # The window end's inverters are among the loads that the change moves, so its value comes from QN.
    for bit in range(10):
        ports.register_input(layout, "limit_d[%d]" % bit, "u_calendar.u_bound.limit_end_q[1][%d]" % bit)
        ports.register_input(layout, "window_q[%d]" % bit, CHANGED["window"][bit], want_true=False)
        ports.register_input(layout, "drain_q[%d]" % bit, CHANGED["drain"][bit])
    ports.register_input(layout, "clear_q", "u_calendar.clear_current", want_true=False)
    new_register("early", "u_calendar.early")

    # Register unit: EARLY_EN and its read-back
    for bit in range(10):
        ports.register_input(layout, "addr[%d]" % bit, "u_regs.addr_q[%d]" % bit, want_true=False)
    for bit in range(2):
        ports.register_input(layout, "state[%d]" % bit, "u_regs.state_q[%d]" % bit, want_true=False)
    ports.register_input(layout, "write", "u_regs.write_q", want_true=False)
    ports.register_input(layout, "wdata", "u_regs.wdata_q[0]", want_true=False)
    ports.register_input(layout, "cfg_ack", "u_meter.cfg_ack", want_true=False)
    ports.net_input("rdata_d", layout.pin_net(layout.register("u_regs.rdata_q[0]"), "D"), "next state of rdata_q[0]")
    new_register("early_en", "u_regs.early_en_q")

    # Release unit: the idle count
    ports.register_input(layout, "head_valid", "u_release.head_valid_q", want_true=False)
    for bit in range(5):
        new_register("idle[%d]" % bit, "u_release.idle_count_q[%d]" % bit)

    # Outputs and the registers whose data input each one drives
    targets = []
    for bit in range(9):
        targets.append(("limit_next[%d]" % bit, "D", layout.register(CHANGED["limit"][bit])))
    for bit in range(10):
        loads = logic_loads(layout, layout.pin_net(layout.register(CHANGED["window"][bit]), "QN"))
        if not loads:
            fail("window_end[%d] drives no logic" % bit)
        for index, (instance, pin) in enumerate(loads):
            targets.append(("window_load_%d_%d" % (bit, index), pin, instance))
    targets.append(("rdata_next", "D", layout.register("u_regs.rdata_q[0]")))
    targets.append(("early_next", "D", flops["u_calendar.early"]))
    targets.append(("early_en_next", "D", flops["u_regs.early_en_q"]))
    for bit in range(5):
        targets.append(("idle_next[%d]" % bit, "D", flops["u_release.idle_count_q[%d]" % bit]))
    for signal, pin, instance in targets:
        ports.output(signal, "%s/%s" % (instance, pin))
    print("metal-eco: the drain reads the window's end at %d pins" % sum(
        1 for signal, _pin, _instance in targets if signal.startswith("window_load_")))

    write_logic(args.out, ports)
    bindings = {
        "inputs": [{"port": port, "net": net, "source": source} for port, net, source in ports.inputs],
        "outputs": [{"port": port, "pin": target} for port, target in ports.outputs],
        "flops": flops,
        "names": register_names(args.synth, flops),
        "units": {unit: list(place) for unit, place in unit_places.items()},
    }
    with open(os.path.join(args.out, "bindings.json"), "w") as out:
        json.dump(bindings, out, indent=1)
    with open(os.path.join(args.out, "bindings.tsv"), "w") as out:
        for port, net, _source in ports.inputs:
            out.write("input\t%s\t%s\n" % (port, net))
        for port, target in ports.outputs:
            out.write("output\t%s\t%s\n" % (port, target))
    print("metal-eco: %d inputs and %d outputs bound, logic in %s" % (
        len(ports.inputs), len(ports.outputs), os.path.join(args.out, "logic.v")))


# The change's next-state functions, as the changed RTL gives them, on the
# nets that the layout already has: the read data's old
# next state (_d), the registers' values and the core reset near each unit.
# limit_d is limit_end_q[1], the limit's old next state out of reset.
LOGIC = """
    // Early step while the release link is idle
    assign early_next = ~bound_rst & early_en & idle[4];

    // Step the limit one slot while early and below the no-slot value
    // The reset arrives late at the calendar, so it comes last.
    wire       step = early & (limit_d < 10'd384);
    wire [9:0] limit_step = limit_d + 10'd1;
    assign limit_next = {9{~bound_rst}} & (step ? limit_step[8:0] : limit_d[8:0]);

    // Give the drain one past the slot just finished, or its own position, where that is above the window's end
    // The drain reads the window's end only while it searches, so no state needs to qualify the choice.
    // The window's end is at least the slot just finished, so two compares of the registers decide.
    wire [9:0] drain_step = clear_q ? drain_q + 10'd1 : drain_q;
    wire       take_step = (window_q < drain_q) | (clear_q & (window_q == drain_q));
    assign window_n = ~(take_step ? drain_step : window_q);

    // Write and read back EARLY_EN
    wire ctrl = addr == 10'h001;
    wire write_ctrl = (state == 2'd1) & write & ctrl;
    wire memory_done = (state == 2'd2) & cfg_ack;
    assign early_en_next = ~regs_rst & (write_ctrl ? wdata : early_en);
    assign rdata_next = rdata_d | (~memory_done & ctrl & early_en);

    // Count idle cycles of the release link up to 16
    wire clear = release_rst | ~early_en | head_valid;
    assign idle_next = clear ? 5'd0 : (idle[4] ? idle : idle + 5'd1);
"""

WIDTHS = {"limit_d": 10, "window_q": 10, "drain_q": 10, "window_n": 10, "addr": 10,
          "state": 2, "idle": 5, "limit_next": 9, "idle_next": 5}


def write_logic(folder, ports):
    os.makedirs(folder, exist_ok=True)
    names = [port for port, _net, _source in ports.inputs] + [port for port, _target in ports.outputs]
    lines = ["// Generated by flow/lp_eco_patch.py from the starting layout; do not edit",
             "module lp_eco_logic (", ",\n".join("    %s wire %s" % ("input " if index < len(ports.inputs) else "output",
                                                                  name) for index, name in enumerate(names)), ");", ""]
    declared = set()
    for name, width in WIDTHS.items():
        lines.append("    wire [%d:0] %s;" % (width - 1, name))
        declared.add(name)
    for line in ports.lines:
        match = re.match(r"    wire (\w+)(\[\d+\])? = (.*);", line)
        name, index, value = match.groups()
        if name in declared:
            lines.append("    assign %s%s = %s;" % (name, index or "", value))
        else:
            lines.append("    wire %s = %s;" % (name, value))
    lines.append(LOGIC)
    for port, target in ports.outputs:
        load = re.match(r"window_load_(\d+)_\d+$", port)
        if load:
            signal = "window_n[%s]" % load.group(1)
        else:
            signal = re.sub(r"_(\d+)$", r"[\1]", port) if re.search(r"_\d+$", port) else port
        lines.append("    assign %s = %s;" % (port, signal))
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(folder, "logic.v"), "w") as out:
        out.write("\n".join(lines) + "\n")



# ---- Mapped logic ----

def read_mapped(path):
    """Give the mapped cells with their kind and pins, and the module's ports."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        fail("%s joins nets by assign, which the patch does not read" % path)
    cells = {}
    for master, name, body in re.findall(r"(\w+_ASAP7_75t_R)\s+(\S+)\s*\((.*?)\);", text, flags=re.S):
        if master not in KIND_OF:
            fail("%s uses %s, which no spare has" % (path, master))
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", body))
        cells[name] = {"kind": KIND_OF[master], "pins": pins}
    return cells


OUTPUT_PIN = "Y"
INPUT_PINS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"],
              "or2": ["A", "B"], "xor2": ["A", "B"], "ao22": ["A1", "A2", "B1", "B2"], "ao21": ["A1", "A2", "B"],
              "oa21": ["A1", "A2", "B"]}
STRONG = {"inv", "buf", "and2", "or2", "oa21"}

# Each kind written with other kinds, for a gate whose own kind runs out nearby
REWRITES = {
    "ao22": [("nand2", {"A": "A1", "B": "A2"}), ("nand2", {"A": "B1", "B": "B2"}), ("nand2", {"A": 0, "B": 1})],
    "ao21": [("and2", {"A": "A1", "B": "A2"}), ("or2", {"A": 0, "B": "B"})],
    "oa21": [("or2", {"A": "A1", "B": "A2"}), ("and2", {"A": 0, "B": "B"})],
    "xor2": [("nand2", {"A": "A", "B": "B"}), ("oa21", {"A1": "A", "A2": "B", "B": 0})],
    "and2": [("nand2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "or2": [("nor2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "nand2": [("and2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "nor2": [("or2", {"A": "A", "B": "B"}), ("inv", {"A": 0})],
    "inv": [("nand2", {"A": "A", "B": "A"})],
    "buf": [("inv", {"A": "A"}), ("inv", {"A": 0})],
}
MAX_WIRE = {"x1": 100.0, "x2": 200.0}
MAX_LOADS = {"x1": 4, "x2": 12}


class Patch:
    def __init__(self, layout, cells, bindings, prefix):
        self.layout = layout
        self.loop = set()
        self.repeater_loads = None
        self.repeaters = 0
        self.cells = cells
        self.fixed = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_name = {}
        self.unit = {}
        self.spares = free_spares(layout)
        self.used = {}
        self.count = 0
        for entry in bindings["inputs"]:
            driver = layout.driver.get(entry["net"])
            if not driver or driver[0] == "PIN":
                fail("input %s has no driving cell" % entry["port"])
            self.net_name[entry["port"]] = entry["net"]
            self.fixed[("port", entry["port"])] = layout.place(driver[0])
            self.driver[entry["port"]] = ("port", entry["port"])
        self.targets = {}
        for entry in bindings["outputs"]:
            instance, pin = entry["pin"].rsplit("/", 1)
            self.targets[entry["port"]] = (instance, pin)
            self.net_name[entry["port"]] = "%s_%s" % (prefix, entry["port"][2:] if entry["port"].startswith("p_") else entry["port"])
            self.fixed[("target", entry["port"])] = layout.place(instance)
            self.loads[entry["port"]].append(("target", entry["port"]))
        self.target_net = {port: port for port in self.targets}
        for name in cells:
            self.add_links(name)

    def add_links(self, name):
        cell = self.cells[name]
        for pin, net in cell["pins"].items():
            if pin == OUTPUT_PIN:
                self.driver[net] = ("cell", name)
            else:
                self.loads[net].append(("cell", name))

    def drop_links(self, name):
        cell = self.cells[name]
        for pin, net in cell["pins"].items():
            if pin == OUTPUT_PIN:
                self.driver.pop(net, None)
            else:
                self.loads[net].remove(("cell", name))

    def new_net(self):
        self.count += 1
        return "_r%03d_" % self.count

    def place_of(self, node, places):
        return self.fixed.get(node) or places.get(node[1])

    def estimate(self, iterations=30):
        """Place each unassigned cell at the middle of what it connects to."""
        places = {name: self.used[name][2] for name in self.used}
        start = centre(self.fixed.values())
        for name in self.cells:
            places.setdefault(name, start)
        for _ in range(iterations):
            for name, cell in self.cells.items():
                if name in self.used:
                    continue
                points = []
                for pin, net in cell["pins"].items():
                    ends = self.loads[net] if pin == OUTPUT_PIN else [self.driver[net]]
                    points.extend(self.place_of(end, places) for end in ends if end != ("cell", name))
                if points:
                    places[name] = centre(points)
        return places

    def cone(self, ports, forward):
        seen = set()
        nets = list(ports)
        while nets:
            net = nets.pop()
            ends = self.loads[net] if forward else [self.driver.get(net)]
            for end in ends:
                if not end or end[0] != "cell" or end[1] in seen:
                    continue
                seen.add(end[1])
                cell = self.cells[end[1]]
                if forward:
                    nets.append(cell["pins"][OUTPUT_PIN])
                else:
                    nets.extend(net for pin, net in cell["pins"].items() if pin != OUTPUT_PIN)
        return seen

    def nearest(self, kind, place):
        free = [spare for spare in self.spares[kind] if spare[0] not in self.taken]
        if not free:
            return None
        return min(free, key=lambda spare: (distance(spare[2], place), spare[0]))

    def rewrite(self, name):
        """Write one cell with the kinds of its rewrite, and give the new cells' names."""
        cell = self.cells[name]
        self.drop_links(name)
        del self.cells[name]
        made = []
        for index, (kind, pins) in enumerate(REWRITES[cell["kind"]]):
            last = index == len(REWRITES[cell["kind"]]) - 1
            connections = {}
            for pin, source in pins.items():
                connections[pin] = self.cells[made[source]]["pins"][OUTPUT_PIN] if isinstance(source, int) \
                    else cell["pins"][source]
            connections[OUTPUT_PIN] = cell["pins"][OUTPUT_PIN] if last else self.new_net()
            new = "%s_%d" % (name, index)
            self.cells[new] = {"kind": kind, "pins": connections}
            self.add_links(new)
            made.append(new)
        return made

    def assign(self, order, reach):
        self.taken = set(spare for spare, _kind, _place in self.used.values())
        self.rewritten = set()
        queue = list(order)
        while queue:
            name = queue.pop(0)
            if name not in self.cells or name in self.used:
                continue
            places = self.estimate()
            kind = self.cells[name]["kind"]
            spare = self.nearest(kind, places[name])
            limit = reach["loop"] if name in self.loop and "loop" in reach else reach.get(self.unit_of(name), 40.0)
            far = spare is None or distance(spare[2], places[name]) > limit
            if far and kind in REWRITES and name not in self.rewritten:
                made = self.rewrite(name)
                for new in made:
                    self.unit[new] = self.unit_of(name)
                    self.rewritten.add(new)
                    if name in self.loop:
                        self.loop.add(new)
                print("metal-eco: %s (%s) has no free %s within reach, written as %s" % (
                    name, self.unit_of(name), kind, " ".join(self.cells[new]["kind"] for new in made)))
                queue[0:0] = made
                continue
            if spare is None:
                fail("no free %s for %s" % (kind, name))
            self.used[name] = (spare[0], kind, spare[2])
            self.taken.add(spare[0])

    def unit_of(self, name):
        return self.unit.get(name, "")

    def net_length(self, net, places):
        points = [self.place_of(self.driver[net], places)] + [self.place_of(end, places) for end in self.loads[net]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys))
        return length * (1.0 if len(points) <= 3 else 1.0 + 0.1 * min(len(points) - 3, 5))

    def drive(self, net):
        driver = self.driver[net]
        if driver[0] == "cell":
            return "x2" if self.cells[driver[1]]["kind"] in STRONG else "x1"
        instance = self.layout.driver[self.net_name[net]][0]
        master = self.layout.components[instance][0]
        return "x1" if re.search(r"x1_|xp\d|x1p", master) else "x2"

    def repeat(self):
        """Put a spare buffer ahead of the far loads of every net too long for its driver."""
        inserted = 0
        changed = True
        while changed:
            changed = False
            places = self.estimate()
            for net in list(self.loads):
                if net not in self.driver or not self.loads[net]:
                    continue
                limit = MAX_WIRE[self.drive(net)]
                length = self.net_length(net, places)
                origin = self.place_of(self.driver[net], places)
                if length > limit:
                    far = [end for end in self.loads[net] if distance(self.place_of(end, places), origin) > 25.0]
                elif len(self.loads[net]) > MAX_LOADS[self.drive(net)]:
                    far = sorted(self.loads[net], key=lambda end: distance(self.place_of(end, places), origin))[1:]
                else:
                    continue
                if not far:
                    continue

                # Split the far loads by position where a repeater would take more than the set share
                groups = [far]
                if self.repeater_loads and len(far) > self.repeater_loads:
                    far = sorted(far, key=lambda end: self.place_of(end, places))
                    half = (len(far) + 1) // 2
                    groups = [far[:half], far[half:]]
                loads_before = len(self.loads[net])
                for group in groups:
                    ends = centre(self.place_of(end, places) for end in group)
                    spare = self.nearest("buf", ((origin[0] + ends[0]) / 2, (origin[1] + ends[1]) / 2))
                    if spare is None:
                        fail("no free spare buffer to repeat %s" % net)
                    name = "_b%02d_" % self.repeaters
                    self.repeaters += 1
                    out = self.new_net()
                    self.cells[name] = {"kind": "buf", "pins": {"A": net, OUTPUT_PIN: out}}
                    for end in group:
                        self.loads[net].remove(end)
                        if end[0] == "cell":
                            pins = self.cells[end[1]]["pins"]
                            for pin in pins:
                                if pin != OUTPUT_PIN and pins[pin] == net:
                                    pins[pin] = out
                        else:
                            self.target_net[end[1]] = out
                        self.loads[out].append(end)
                    self.loads[net].append(("cell", name))
                    self.driver[out] = ("cell", name)
                    self.used[name] = (spare[0], "buf", spare[2])
                    self.taken.add(spare[0])
                    self.unit[name] = "repeater"
                    inserted += 1
                    print("metal-eco: %s (%s drive, about %.0f um, %d loads) repeated by %s ahead of %d loads" % (
                        self.net_name.get(net, net), self.drive(net), length, loads_before,
                        spare[0], len(group)))
                changed = True
                break
        return inserted



# Delay of a spare gate at SS in ps: its own delay, what each um of its output
# net and each load add, and a share of its input's load part for the input
# slew, set from the routed change's paths (run 41)
OWN_DELAY = {"inv": 20.0, "buf": 45.0, "nand2": 60.0, "nor2": 55.0, "and2": 45.0, "or2": 45.0, "xor2": 55.0,
             "ao22": 55.0, "ao21": 50.0, "oa21": 50.0}
PER_UM = {"x1": 0.8, "x2": 0.4, "layout": 0.4}
PER_LOAD = {"x1": 8.0, "x2": 4.0}
SLEW_SHARE = 0.3


class Timing:
    """Estimate arrival and slack of the change's logic on its spares' places."""

    def __init__(self, patch, arrivals, required):
        self.patch = patch
        self.arrivals = arrivals
        self.required = required
        self.order = self.topological()

    def topological(self):
        patch = self.patch
        order = []
        done = set()

        def visit(name):
            if name in done:
                return
            done.add(name)
            for pin, net in patch.cells[name]["pins"].items():
                driver = patch.driver.get(net)
                if pin != OUTPUT_PIN and driver and driver[0] == "cell":
                    visit(driver[1])
            order.append(name)

        for name in sorted(patch.cells):
            visit(name)
        return order

    def net_delay(self, net, places):
        """Give the driver's own delay and the part that the net's load adds."""
        patch = self.patch
        length = patch.net_length(net, places)
        driver = patch.driver[net]
        if driver[0] == "cell":
            kind = patch.cells[driver[1]]["kind"]
            drive = patch.drive(net)
            return OWN_DELAY[kind], PER_UM[drive] * length + PER_LOAD[drive] * len(patch.loads[net])
        return 0.0, PER_UM["layout"] * length

    def slacks(self, places):
        """Give the worst slack at each output port, and the arrival at each net."""
        patch = self.patch

        # A gate behind a heavily loaded net is slowed by its input's slew as well
        arrival = {}
        loaded = {}
        for net in patch.driver:
            if patch.driver[net][0] == "port":
                own, load = self.net_delay(net, places)
                arrival[net] = self.arrivals[net] + own + load
                loaded[net] = load
        for name in self.order:
            pins = patch.cells[name]["pins"]
            inputs = [net for pin, net in pins.items() if pin != OUTPUT_PIN]
            latest = max(arrival[net] for net in inputs)
            slew = SLEW_SHARE * max(loaded[net] for net in inputs)
            out = pins[OUTPUT_PIN]
            own, load = self.net_delay(out, places)
            arrival[out] = latest + slew + own + load
            loaded[out] = load
        return {port: self.required[port] - arrival[patch.target_net[port]] for port in patch.targets}, arrival


def read_times(path, margin, loop_margin):
    """Read the arrivals and required times that the arrival step printed."""
    arrivals = {}
    required = {}
    with open(path) as log:
        for line in log:
            match = re.match(r"metal-eco: (\S+)\s+arrives at\s+(-?[\d.]+) ps", line)
            if match:
                arrivals[match.group(1)] = float(match.group(2))
            match = re.match(r"metal-eco: (\S+)\s+needed by\s+(-?[\d.]+) ps", line)
            if match:
                port = match.group(1)
                required[port] = float(match.group(2)) + (loop_margin if port.startswith("window_load") else margin)
    if not arrivals or not required:
        fail("no arrivals or required times in %s" % path)
    return arrivals, required


def refine(patch, timing, rounds, seed=1, temperature=50.0):
    """Move cells between free spares of their kind while the worst estimated slack improves."""
    generator = random.Random(seed)

    def places():
        return {name: patch.used[name][2] for name in patch.used}

    def score():
        slacks, _ = timing.slacks(places())
        worst = min(slacks.values())
        negative = sum(min(0.0, value) for value in slacks.values())
        length = sum(patch.net_length(net, places()) for net in patch.driver if patch.loads[net])
        return worst, negative, length

    def cost(value):
        worst, negative, length = value
        return -10.0 * worst - negative + 0.05 * length

    current = score()
    print("metal-eco: before refinement, worst estimated slack %.1f ps, %.0f um of new wire" % (current[0], current[2]))
    free = collections.defaultdict(list)
    for kind, spares in patch.spares.items():
        for spare in spares:
            if spare[0] not in patch.taken:
                free[kind].append(spare)
    names = sorted(patch.used)
    best = (cost(current), dict(patch.used), current)
    for step in range(rounds):
        name = generator.choice(names)
        spare, kind, place = patch.used[name]
        if kind == "flop":
            continue
        candidates = [other for other in free[kind] if distance(other[2], place) < 40.0]
        mates = [other for other in names if other != name and patch.used[other][1] == kind
                 and distance(patch.used[other][2], place) < 40.0]
        if not candidates and not mates:
            continue
        if mates and (not candidates or generator.random() < 0.5):
            other = generator.choice(mates)
            patch.used[name], patch.used[other] = (patch.used[other][0], kind, patch.used[other][2]), (spare, kind, place)
            trial = score()
            if cost(trial) <= cost(current) or generator.random() < math.exp((cost(current) - cost(trial)) / temperature):
                current = trial
            else:
                patch.used[name], patch.used[other] = (spare, kind, place), (patch.used[name][0], kind, patch.used[name][2])
        else:
            index = generator.randrange(len(candidates))
            target = candidates[index]
            patch.used[name] = (target[0], kind, target[2])
            trial = score()
            if cost(trial) <= cost(current) or generator.random() < math.exp((cost(current) - cost(trial)) / temperature):
                current = trial
                free[kind].remove(target)
                free[kind].append((spare, SPARE.match(spare).group(1), place))
            else:
                patch.used[name] = (spare, kind, place)
        temperature = max(0.5, temperature * 0.9995)
        if cost(current) < best[0]:
            best = (cost(current), dict(patch.used), current)

    # Keep the best assignment seen
    patch.used = best[1]
    current = best[2]
    patch.taken = set(spare for spare, _kind, _place in patch.used.values())
    print("metal-eco: after refinement, worst estimated slack %.1f ps, %.0f um of new wire" % (current[0], current[2]))
    slacks, arrival = timing.slacks(places())
    with open(os.path.join(patch.folder, "estimate.tsv"), "w") as out:
        for name in sorted(patch.used):
            net = patch.cells[name]["pins"][OUTPUT_PIN]
            out.write("%s\t%.1f\t%.1f\t%d\n" % (patch.used[name][0], arrival[net], patch.net_length(net, places()),
                                                 len(patch.loads[net])))
    for port in sorted(slacks, key=slacks.get)[:5]:
        print("metal-eco: estimated slack at %s %.1f ps" % (port, slacks[port]))
    return current


KIND_CLASSES = [("XOR", ["xor2"]), ("AND-OR", ["ao22", "ao21", "oa21"]),
                ("simple", ["inv", "nand2", "nor2", "and2", "or2"]), ("buffers", ["buf"]), ("flops", ["flop"])]
UNIT_OUTPUTS = {"bound": ("limit_next", "window_load", "early_next"), "regs": ("early_en_next", "rdata_next"),
                "release": ("idle_next",)}


def feasibility(patch, bindings, flops, path):
    """Write the gates needed by kind and unit against the spares within 20, 40 and 60 um of each unit."""
    rows = []
    for unit in UNITS:
        place = bindings["units"][unit]
        needed = collections.Counter(patch.cells[name]["kind"] for name in patch.cells if patch.unit.get(name) == unit)
        needed["flop"] = sum(1 for register in flops if register.startswith(UNITS[unit].replace("u_bound.", "")))
        for label, kinds in KIND_CLASSES:
            within = [sum(1 for kind in kinds for spare in patch.spares[kind] if distance(spare[2], place) <= reach)
                      for reach in (20.0, 40.0, 60.0)]
            rows.append((unit, label, sum(needed[kind] for kind in kinds), within))
    shared = collections.Counter(patch.cells[name]["kind"] for name in patch.cells if patch.unit.get(name) not in UNITS)
    with open(path, "w") as out:
        out.write(".. Generated by flow/lp_eco_patch.py; do not edit\n\n")
        out.write(".. list-table::\n   :header-rows: 1\n\n")
        out.write("   * - Unit\n     - Kind\n     - Needed\n     - Free within 20 um\n     - 40 um\n     - 60 um\n")
        for unit, label, count, within in rows:
            out.write("   * - %s\n     - %s\n     - %d\n     - %d\n     - %d\n     - %d\n" % (unit, label, count, *within))
        out.write("\nCells shared between units or repeating long nets: %s.\n" % (
            ", ".join("%d %s" % (count, kind) for kind, count in sorted(shared.items())) or "none"))
    return rows


def assign(args, liberty):
    layout = Layout(args.def_file, liberty)
    with open(os.path.join(args.out, "bindings.json")) as source:
        bindings = json.load(source)
    cells = read_mapped(args.mapped)
    patch = Patch(layout, cells, bindings, args.net_prefix)
    patch.folder = args.out
    print("metal-eco: %d mapped cells: %s" % (len(cells), ", ".join(
        "%d %s" % (count, kind) for kind, count in sorted(collections.Counter(c["kind"] for c in cells.values()).items()))))

    # Label each cell with the unit whose outputs it feeds
    for unit, prefixes in UNIT_OUTPUTS.items():
        ports = [port for port in patch.targets if port.startswith(prefixes)]
        for name in patch.cone(ports, forward=False):
            patch.unit[name] = unit if name not in patch.unit else "shared"
    loop = patch.cone([port for port in patch.net_name if port.startswith("p_drain_q")], forward=True) & \
        patch.cone([port for port in patch.targets if port.startswith("window_load")], forward=False)
    print("metal-eco: %d cells on the drain-position loop" % len(loop))
    patch.loop = loop
    patch.repeater_loads = args.repeater_loads

    # The loop first, then each unit, each in the order of its mapped netlist
    order = sorted(loop) + [name for unit in ("bound", "regs", "release", "shared") for name in sorted(cells)
                            if patch.unit.get(name) == unit and name not in loop]
    for name in loop:
        patch.unit.setdefault(name, "bound")
    feasibility(patch, bindings, bindings["flops"], os.path.join(args.out, "feasibility.rst"))
    print("metal-eco: reach %s" % ", ".join("%s %.0f um" % item for item in sorted(args.reach.items())))
    patch.assign(order, args.reach)

    # Refine the places by estimated slack, then repeat the nets still too long, and refine again
    if args.arrivals:
        arrivals, required = read_times(args.arrivals, args.margin, args.loop_margin)
        arrivals = {port: arrivals[port] for port in patch.net_name if port in arrivals}
        refine(patch, Timing(patch, arrivals, required), args.rounds)
    repeated = patch.repeat()
    if args.arrivals and repeated:
        refine(patch, Timing(patch, arrivals, required), args.rounds // 4, seed=2, temperature=5.0)

    # Repeat the nets that the second refinement left too long, where the level asks for it
    if args.repeat_after_refine:
        repeated += patch.repeat()

    # Name the new nets, and write the edits
    names = dict(patch.net_name)
    for port, net in patch.target_net.items():
        names.setdefault(net, "%s_%s" % (args.net_prefix, port))
    internal = sorted(net for net in set(patch.driver) | set(patch.loads) if net not in names)
    for index, net in enumerate(internal):
        names[net] = "%s_n%03d" % (args.net_prefix, index)
    lines = []
    for name in sorted(patch.used, key=lambda name: patch.used[name][0]):
        spare, kind, _place = patch.used[name]
        pins = patch.cells[name]["pins"]
        lines.append("use %s %s %s" % (spare, SPARE_MASTERS[kind], " ".join(
            "%s=%s" % (pin, names[pins[pin]]) for pin in INPUT_PINS[kind] + [OUTPUT_PIN])))
    for port, (instance, pin) in sorted(patch.targets.items()):
        lines.append("connect %s %s %s" % (instance, pin, names[patch.target_net[port]]))

    # The spare flops take their registers' names, so that equivalence pairs them by name
    for spare, register in sorted(bindings["names"].items()):
        lines.append("name %s %s" % (spare, register))
    with open(os.path.join(args.out, "patch.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # Report the use by kind and island
    kinds = collections.Counter(kind for _spare, kind, _place in patch.used.values())
    islands = collections.Counter(SPARE.match(spare).group(1) for spare, _kind, _place in patch.used.values())
    print("metal-eco: %d spares used (%d repeaters): %s" % (len(patch.used), repeated, ", ".join(
        "%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    print("metal-eco: islands used: %s" % ", ".join("%s %d" % item for item in sorted(islands.items())))
    loop_islands = sorted(set(SPARE.match(patch.used[name][0]).group(1) for name in patch.loop if name in patch.used))
    print("metal-eco: the drain-position loop's %d cells lie in %d islands: %s" % (
        sum(1 for name in patch.loop if name in patch.used), len(loop_islands), " ".join(loop_islands)))
    places = patch.estimate()
    longest = sorted(((patch.net_length(net, places), names[net], patch.drive(net)) for net in patch.driver
                      if patch.loads[net]), reverse=True)[:5]
    for length, net, drive in longest:
        print("metal-eco: net %s about %.0f um, %s drive" % (net, length, drive))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "assign"])
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the change starts from")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the logic, bindings and patch")
    parser.add_argument("--mapped", help="the change's logic mapped onto spare kinds")
    parser.add_argument("--synth", help="the changed RTL's synthesized netlist, for the new registers' names")
    parser.add_argument("--arrivals", help="the arrival step's log, to refine the assignment by estimated slack")
    parser.add_argument("--margin", type=float, default=0.0, help="wire margin that the arrival step took off")
    parser.add_argument("--loop-margin", type=float, default=0.0, help="wire margin taken off the window end's loads")
    parser.add_argument("--rounds", type=int, default=20000, help="moves tried in the refinement")
    parser.add_argument("--reach", nargs="+", default=["bound=30", "regs=40", "release=40", "shared=60"],
                        help="largest distance in um from each unit to its spares, such as bound=30, and from the "
                             "drain-position loop's cells where loop= is given")
    parser.add_argument("--net-prefix", default="lp_eco", help="name prefix of the change's nets")
    parser.add_argument("--repeat-after-refine", action="store_true",
                        help="repeat again the nets that the last refinement left too long for their drivers")
    parser.add_argument("--repeater-loads", type=int, help="most loads that one repeater takes; a larger share is split "
                        "between two repeaters by position")
    args = parser.parse_args()
    args.reach = {unit: float(um) for unit, um in (item.split("=", 1) for item in args.reach)}
    if not set(UNITS) | {"shared"} <= set(args.reach) <= set(UNITS) | {"shared", "loop"}:
        fail("--reach names %s, not every unit and shared, and the loop at most" % " ".join(sorted(args.reach)))
    liberty = read_pins(args.liberty)
    if args.step == "prepare":
        prepare(args, liberty)
    else:
        assign(args, liberty)


if __name__ == "__main__":
    main()
