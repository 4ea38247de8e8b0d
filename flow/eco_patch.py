#!/usr/bin/env python3
# ECO patch between two revisions

import argparse
import collections
import json
import re
import sys

from liberty_pins import read_pins

parser = argparse.ArgumentParser()
parser.add_argument("--base-rtl", required=True, help="bit-level JSON of the base RTL")
parser.add_argument("--eco-rtl", required=True, help="bit-level JSON of the changed RTL")
parser.add_argument("--base-synth", required=True, help="the base revision's synthesized netlist")
parser.add_argument("--eco-synth", required=True, help="the changed revision's synthesized netlist")
parser.add_argument("--base-final", required=True, help="netlist written from the base database")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="twm_top")
parser.add_argument("--prefix", default="eco_")
parser.add_argument("--points", required=True, help="table of the compare points that differ")
parser.add_argument("--patch", required=True, help="edits for the layout script")
parser.add_argument("--substitute", nargs="*", default=[], metavar="REGISTER=NET:CHANGED",
                    help="feed every logic load of a base register bus from a net bus of the changed netlist "
                         "instead, which gives the changed register bus its new next state")
args = parser.parse_args()

register_suffix = re.compile(r"\$_[A-Z0-9_]+_$")
sequential_cell = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print("eco-patch: FAIL, %s" % message)
    sys.exit(1)


# ---- Pin directions from Liberty ----

def read_directions(paths):
    directions = collections.defaultdict(dict)
    for cell, pins in read_pins(paths).items():
        for pin, attributes in pins.items():
            if "direction" in attributes:
                directions[cell][pin] = attributes["direction"]
    return directions


# ---- Gate-level netlist ----

class Netlist:
    def __init__(self, path, directions):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.aliases = {}
        for statement in self.statements(text):
            self.read_statement(statement, directions)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                kind = directions.get(master, {}).get(pin.split("[")[0])
                if kind is None:
                    fail("%s has no pin %s in Liberty" % (master, pin))
                for net in nets:
                    if net is None:
                        continue
                    if kind == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    @staticmethod
    def statements(text):
        return (statement.strip() for statement in text.split(";"))

    @staticmethod
    def tokens(text):
        return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[(){},.\[\]:]|\d+", text)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expand(self, tokens):
        # A connection: one net, a bit of a bus, a constant or a concatenation, MSB first
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in "{},":
                position += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                bits = bin(int(value[1:], 2 if value[0] == "b" else 16 if value[0] == "h" else 10))[2:]
                nets.extend("const:%s" % bit for bit in bits.zfill(int(width))[-int(width):])
            elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                nets.append("%s[%s]" % (self.name(token), tokens[position + 2]))
                position += 3
            else:
                nets.append(self.name(token))
            position += 1
        return nets

    def read_statement(self, statement, directions):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            kind, high, low, names = match.groups()
            for name in names.replace(",", " ").split():
                name = self.name(name)
                bits = [name] if high is None else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
                if kind == "input":
                    self.inputs.update(bits)
            return
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            self.aliases[self.expand(self.tokens(left))[0]] = self.expand(self.tokens(right))[0]
            return
        if words[0] in ("module", "wire", "endmodule") or words[0] not in directions:
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            return
        master, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            nets = self.expand(self.tokens(expression))
            if len(nets) == 1:
                pins[pin] = nets
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = [net]
        self.cells[self.name(name)] = (master, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


# ---- Compare points of the RTL ----

class Design:
    """Every compare point of a bit-level design as a node of one shared graph."""

    def __init__(self, path, table, register_names):
        with open(path) as source:
            module = json.load(source)["modules"][args.top]
        self.table = table
        names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + offset)
                names[bit].append(label)
        self.driver = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("input", name if len(port["bits"]) == 1 else "%s[%d]" % (name, index))
        self.cells = module["cells"]
        self.points = {}
        registers = []
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    self.driver[bit] = ("cell", name, pin, index)
            if cell["type"].startswith("$_DFF") or cell["type"].startswith("$_SDFF") or cell["type"].startswith("$_DFFE"):
                registers.append(cell)
        self.register_of = {}
        for cell in registers:
            bit = cell["connections"]["Q"][0]
            known = [label for label in names[bit] if label in register_names]
            choices = known or sorted(names[bit], key=len)
            if not choices:
                fail("a register of %s has no name" % path)
            self.register_of[bit] = choices[0]
        self.memo = {}
        for cell in registers:
            bit = cell["connections"]["Q"][0]
            pins = tuple(sorted(pin for pin in cell["connections"] if pin != "Q"))
            self.points[("register", self.register_of[bit])] = tuple(
                (pin, self.node(cell["connections"][pin][0])) for pin in pins) + (("type", cell["type"]),)
        for name, cell in self.cells.items():
            if cell["type"].startswith("$"):
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    for index, bit in enumerate(cell["connections"][pin]):
                        label = pin if len(cell["connections"][pin]) == 1 else "%s[%d]" % (pin, index)
                        self.points[("pin", "%s/%s" % (name, label))] = self.node(bit)
        for name, port in module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                    self.points[("output", label)] = self.node(bit)

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def node(self, bit):
        # Give each bit one number for its structure, with registers, inputs and
        # macro outputs as named leaves
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if isinstance(current, str):
                self.memo[current] = self.intern(("const", current))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            if source[0] == "input":
                self.memo[current] = self.intern(("input", source[1]))
                stack.pop()
                continue
            cell = self.cells[source[1]]
            kind = cell["type"]
            if not kind.startswith("$"):
                label = source[2] if len(cell["connections"][source[2]]) == 1 else "%s[%d]" % (source[2], source[3])
                self.memo[current] = self.intern(("box", source[1], label))
                stack.pop()
                continue
            if "DFF" in kind:
                self.memo[current] = self.intern(("register", self.register_of[current]))
                stack.pop()
                continue
            inputs = [pin for pin in sorted(cell["connections"]) if cell["port_directions"][pin] == "input"]
            pending = [cell["connections"][pin][0] for pin in inputs if cell["connections"][pin][0] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = [self.memo[cell["connections"][pin][0]] for pin in inputs]
            if kind in ("$_AND_", "$_OR_", "$_XOR_", "$_NAND_", "$_NOR_", "$_XNOR_"):
                values.sort()
            self.memo[current] = self.intern((kind,) + tuple(values))
            stack.pop()
        return self.memo[bit]


print("eco-patch: reading Liberty")
directions = read_directions(args.liberty)
print("eco-patch: reading %s and %s" % (args.base_synth, args.eco_synth))
base_synth = Netlist(args.base_synth, directions)
eco_synth = Netlist(args.eco_synth, directions)


def register_name(instance):
    return register_suffix.sub("", instance)


def registers(netlist):
    return {register_name(name): name for name, (master, _) in netlist.cells.items()
            if sequential_cell.match(master) and not master.startswith("ICG")}


base_registers = registers(base_synth)
eco_registers = registers(eco_synth)
print("eco-patch: %d registers in the base netlist, %d in the changed one" % (len(base_registers), len(eco_registers)))

print("eco-patch: comparing the RTL of both revisions")
table = {}
known = set(base_registers) | set(eco_registers)
base_rtl = Design(args.base_rtl, table, known)
eco_rtl = Design(args.eco_rtl, table, known)
for label, design, netlist in (("base", base_rtl, base_registers), ("changed", eco_rtl, eco_registers)):
    missing = {name for kind, name in design.points if kind == "register"} ^ set(netlist)
    if missing:
        fail("the %s RTL and its netlist disagree on registers, such as %s" % (label, sorted(missing)[:4]))



class Decisions:
    """Reduced ordered decision diagrams over the leaves of the shared graph."""

    def __init__(self, table, limit):
        self.keys = [None] * len(table)
        for key, number in table.items():
            self.keys[number] = key
        self.unique = {}
        self.nodes = [None, None]
        self.order = {}
        self.memo = {}
        self.ite_memo = {}
        self.limit = limit

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        if key not in self.unique:
            if len(self.nodes) > self.limit:
                raise OverflowError
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def top(self, node):
        return self.nodes[node][0] if node > 1 else len(self.order) + 1

    def branches(self, node, variable):
        if node > 1 and self.nodes[node][0] == variable:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node

    def ite(self, condition, high, low):
        if condition == 1 or high == low:
            return high
        if condition == 0:
            return low
        if high == 1 and low == 0:
            return condition
        key = (condition, high, low)
        if key in self.ite_memo:
            return self.ite_memo[key]
        variable = min(self.top(condition), self.top(high), self.top(low))
        condition0, condition1 = self.branches(condition, variable)
        high0, high1 = self.branches(high, variable)
        low0, low1 = self.branches(low, variable)
        result = self.make(variable, self.ite(condition0, high0, low0), self.ite(condition1, high1, low1))
        self.ite_memo[key] = result
        return result

    def build(self, number):
        stack = [number]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key = self.keys[current]
            if key[0] in ("const",):
                self.memo[current] = 1 if key[1] == "1" else 0 if key[1] == "0" else self.leaf(current)
                stack.pop()
                continue
            if not key[0].startswith("$"):
                self.memo[current] = self.leaf(current)
                stack.pop()
                continue
            pending = [child for child in key[1:] if child not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = [self.memo[child] for child in key[1:]]
            kind = key[0]
            if kind == "$_NOT_":
                result = self.ite(values[0], 0, 1)
            elif kind == "$_AND_":
                result = self.ite(values[0], values[1], 0)
            elif kind == "$_OR_":
                result = self.ite(values[0], 1, values[1])
            elif kind == "$_XOR_":
                result = self.ite(values[0], self.ite(values[1], 0, 1), values[1])
            elif kind == "$_MUX_":
                result = self.ite(values[2], values[1], values[0])
            else:
                raise OverflowError
            self.memo[current] = result
            stack.pop()
        return self.memo[number]

    def leaf(self, number):
        variable = self.order.setdefault(number, len(self.order))
        return self.make(variable, 0, 1)


def same_function(decisions, first, second):
    # Equal numbers are equal structures; otherwise compare the functions, and
    # count a comparison that grows too large as a difference
    if first == second:
        return True
    try:
        return decisions.build(first) == decisions.build(second)
    except OverflowError:
        return False


decisions = Decisions(table, 2000000)
changed = []
for key in sorted(set(base_rtl.points) | set(eco_rtl.points)):
    before = base_rtl.points.get(key)
    after = eco_rtl.points.get(key)
    if before == after:
        continue
    if before is not None and after is not None:
        if key[0] == "register":
            pins = dict(before), dict(after)
            if pins[0]["type"] == pins[1]["type"] and set(pins[0]) == set(pins[1]) and all(
                    same_function(decisions, pins[0][pin], pins[1][pin]) for pin in pins[0] if pin != "type"):
                continue
            if not same_function(decisions, pins[0].get("C"), pins[1].get("C")):
                fail("the clock of register %s changed, and the clock tree is frozen" % key[1])
        elif same_function(decisions, before, after):
            continue
    state = "new" if before is None else "removed" if after is None else "changed"
    changed.append((key[0], key[1], state))

with open(args.points, "w") as table_file:
    table_file.write("kind\tname\tstate\n")
    for row in changed:
        table_file.write("\t".join(row) + "\n")
counts = collections.Counter((kind, state) for kind, _, state in changed)
print("eco-patch: %d compare points differ: %s" % (len(changed), ", ".join(
    "%d %s %s" % (count, state, kind) for (kind, state), count in sorted(counts.items()))))
if not changed:
    fail("the two revisions have the same function")


# ---- Cones of the changed netlist ----

def function(master):
    return re.sub(r"x(p\d+|\d+)f?_ASAP7_75t_\w+$", "", master)


structures = {}


def structure(netlist, memo, net, register_names):
    # Number a net's structure down to registers, ports and macros
    stack = [net]
    while stack:
        current = netlist.resolve(stack[-1])
        if current in memo:
            stack.pop()
            continue
        if current.startswith("const:"):
            memo[current] = structures.setdefault(("const", current[6:]), len(structures))
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None:
            leaf = ("input", current) if current in netlist.inputs else ("undriven", current)
            memo[current] = structures.setdefault(leaf, len(structures))
            stack.pop()
            continue
        name, pin = source
        master, pins = netlist.cells[name]
        if sequential_cell.match(master):
            memo[current] = structures.setdefault(("register", register_names.get(name, name), pin), len(structures))
            stack.pop()
            continue
        if master.startswith("fake"):
            memo[current] = structures.setdefault(("box", name, pin), len(structures))
            stack.pop()
            continue
        inputs = sorted(item for item in pins if directions[master].get(item) == "input")
        pending = [netlist.resolve(pins[item][0]) for item in inputs if netlist.resolve(pins[item][0]) not in memo]
        if pending:
            stack.extend(pending)
            continue
        # Buffers are looked through, and inputs that the cell's function treats
        # alike are compared as a set
        values = {item: memo[netlist.resolve(pins[item][0])] for item in inputs}
        if re.match(r"(BUF|HB\d)$", function(master)):
            memo[current] = values["A"]
            stack.pop()
            continue
        if re.match(r"(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$", function(master)):
            groups = {"": values.values()}
        elif re.match(r"(AO|OA|AOI|OAI)\d+$", function(master)):
            groups = collections.defaultdict(list)
            for item, value in values.items():
                groups[item[0]].append(value)
        else:
            groups = {item: [value] for item, value in values.items()}
        key = (function(master), pin) + tuple((group, tuple(sorted(groups[group]))) for group in sorted(groups))
        memo[current] = structures.setdefault(key, len(structures))
        stack.pop()
    return memo[netlist.resolve(net)]


# Index the gates of the base layout by structure. The layout's own netlist is
# read, not the synthesized one, because repair moves loads between the two
# outputs of inverter pairs, so that a gate of the same name can compute the
# complement of what synthesis gave it.
print("eco-patch: reading %s" % args.base_final)
base_final = Netlist(args.base_final, directions)
final_names = {name: register_name(name) for name, (master, _) in base_final.cells.items()
               if sequential_cell.match(master) and not master.startswith("ICG")}
eco_names = {name: register_name(name) for name in eco_registers.values()}
final_memo = {}
reusable = {}
for name, (master, pins) in base_final.cells.items():
    if sequential_cell.match(master) or master.startswith("fake") or re.match(r"(BUF|HB\d|TIE)", function(master)):
        continue
    for pin, nets in pins.items():
        if directions[master].get(pin) == "output" and nets[0] is not None:
            reusable.setdefault(structure(base_final, final_memo, nets[0], final_names), (name, pin))

eco_memo = {}
gates = {}
reused = {}
prefix = args.prefix


def new_net(net):
    return "net:%s%s" % (prefix, re.sub(r"\W", "_", net).strip("_"))


def reference(net):
    # Name a net of the changed netlist as the layout will find it
    net = eco_synth.resolve(net)
    if net.startswith("const:"):
        fail("a cone reads the constant %s directly" % net[6:])
    source = eco_synth.driver.get(net)
    if source is None:
        if net in eco_synth.inputs:
            return "port:%s" % net
        fail("net %s of the changed netlist has no driver" % net)
    name, pin = source
    master = eco_synth.cells[name][0]
    if sequential_cell.match(master) or master.startswith("fake"):
        if sequential_cell.match(master) and not master.startswith("ICG"):
            register = eco_names[name]
            if register in base_registers:
                return "reg:%s/%s" % (register, pin)
            return new_net(net)
        return "pin:%s/%s" % (name, pin)
    key = structure(eco_synth, eco_memo, net, eco_names)
    if key in reusable:
        base_name, base_pin = reusable[key]
        reused[base_name] = True
        return "pin:%s/%s" % (base_name, base_pin)
    return new_net(net)


def copy_cone(net):
    # Copy every gate that a reference cannot reach in the layout
    pending = [net]
    while pending:
        current = eco_synth.resolve(pending.pop())
        target = reference(current)
        if not target.startswith("net:"):
            continue
        name, _ = eco_synth.driver[current]
        if name in gates:
            continue
        master, pins = eco_synth.cells[name]
        if sequential_cell.match(master):
            continue
        gates[name] = master
        for pin, nets in pins.items():
            if directions[master].get(pin) == "input":
                pending.append(nets[0])


# Substitutions: the changed registers that they explain keep their data inputs
substitutions = []
for item in args.substitute:
    match = re.match(r"([\w.]+)=([\w.]+):([\w.]+)$", item)
    if not match:
        fail("--substitute %s is not REGISTER=NET:CHANGED" % item)
    substitutions.append(match.groups())
explained = set()
for _register, _net, changed_bus in substitutions:
    bits = [name for kind, name, state in changed if kind == "register" and state == "changed"
            and re.match(re.escape(changed_bus) + r"\[\d+\]$", name)]
    if not bits:
        fail("no changed register of %s for a substitution" % changed_bus)
    explained.update(bits)

def logic_loads(net):
    # The loads of a base net that compute with it, past repair's buffers, without scan inputs
    found = []
    for instance, pin in base_final.loads.get(net, []):
        master = base_final.cells[instance][0]
        if pin == "SI":
            continue
        if function(master).startswith("BUF"):
            output = [nets[0] for out, nets in base_final.cells[instance][1].items()
                      if directions[master].get(out) == "output"][0]
            found.extend(logic_loads(output))
            continue
        found.append((instance, pin))
    return found


# The loads that a substitution moves. Neither they nor the logic after them may serve
# the copied cones, since their inputs change: a reused inverter on the old register
# would close a loop.
moved_loads = {}
for register_bus, net_bus, _changed_bus in substitutions:
    bits = sorted(register for register in set(final_names.values())
                  if re.match(re.escape(register_bus) + r"\[\d+\]$", register))
    if not bits:
        fail("no register of %s in the base layout" % register_bus)
    for register in bits:
        instance = [name for name, plain in final_names.items() if plain == register][0]
        master, pins = base_final.cells[instance]
        for pin, nets in pins.items():
            if directions[master].get(pin) != "output" or nets[0] is None:
                continue
            loads = logic_loads(nets[0])
            if not loads:
                fail("register %s drives no logic from %s" % (register, pin))
            moved_loads[(register_bus, net_bus, register, pin)] = loads
moved_cells = set(load for loads in moved_loads.values() for load, _pin in loads)
pending = list(moved_cells)
while pending:
    cell = pending.pop()
    master, pins = base_final.cells[cell]
    if sequential_cell.match(master):
        continue
    for pin, nets in pins.items():
        if directions[master].get(pin) != "output" or nets[0] is None:
            continue
        for load, _pin in base_final.loads.get(nets[0], []):
            if load not in moved_cells:
                moved_cells.add(load)
                pending.append(load)
for key in [key for key, (name, _pin) in reusable.items() if name in moved_cells]:
    del reusable[key]

lines = []
new_registers = []
for kind, name, state in changed:
    if name in explained:
        continue
    if kind == "register":
        if state == "removed":
            lines.append("remove reg:%s" % name)
            continue
        instance = eco_registers[name]
        master, pins = eco_synth.cells[instance]
        data = pins["D"][0]
        copy_cone(data)
        if state == "new":
            new_registers.append((name, instance, master, pins))
        else:
            lines.append("connect reg:%s/D %s" % (name, reference(data)))
    elif kind == "pin":
        instance, pin = name.split("/")
        if state != "changed":
            fail("%s is %s, and macros and clock gates are frozen" % (instance, state))
        nets = eco_synth.cells[instance][1].get(pin)
        if nets is None:
            fail("pin %s is not in the changed netlist" % name)
        copy_cone(nets[0])
        lines.append("connect pin:%s %s" % (name, reference(nets[0])))
    else:
        driver = eco_synth.resolve(name)
        copy_cone(driver)
        lines.append("connect output:%s %s" % (name, reference(driver)))



for register_bus, net_bus, _changed_bus in substitutions:
    substituted = 0
    for (bus, _net_bus, register, pin), loads in sorted(moved_loads.items()):
        if bus != register_bus:
            continue
        bit = register[len(register_bus):]
        net = eco_synth.resolve(net_bus + bit)
        if net not in eco_synth.driver:
            fail("the changed netlist has no net %s%s" % (net_bus, bit))
        copy_cone(net)
        target = reference(net)
        if pin == "QN":
            # The inverter and its net take different names, since the parasitics' name map holds both kinds
            stem = "%ssubstitute_%s" % (prefix, re.sub(r"\W+", "_", register).strip("_"))
            lines.append("gate %s_inv INVx1_ASAP7_75t_R A=%s Y=net:%s_n" % (stem, target, stem))
            target = "net:%s_n" % stem
        for load, load_pin in loads:
            lines.append("connect pin:%s/%s %s" % (load, load_pin, target))
            substituted += 1
    print("eco-patch: the logic loads of %s read %s, %d pins" % (register_bus, net_bus, substituted))

patch = []
for name, instance, master, pins in new_registers:
    clock = eco_synth.resolve(pins["CLK"][0])
    if clock in eco_synth.inputs:
        clock_source = "port:%s" % clock
    else:
        gate = eco_synth.driver.get(clock)
        if gate is None or not eco_synth.cells[gate[0]][0].startswith("ICG"):
            fail("register %s is clocked by %s, which is neither a clock port nor a clock gate" % (name, clock))
        clock_source = "gate:%s" % gate[0]
    output = [pin for pin in pins if directions[master].get(pin) == "output"]
    patch.append("flop %s %s %s D=%s CLK=%s" % (instance, master, "".join(
        "%s=%s " % (pin, new_net(pins[pin][0])) for pin in output).strip(), reference(pins["D"][0]), clock_source))
for name in sorted(gates):
    master, pins = eco_synth.cells[name]
    connections = []
    for pin, nets in sorted(pins.items()):
        if nets[0] is None:
            continue
        if directions[master].get(pin) == "output":
            connections.append("%s=%s" % (pin, new_net(nets[0])))
        else:
            connections.append("%s=%s" % (pin, reference(nets[0])))
    patch.append("gate %s%s %s %s" % (prefix, name.strip("_").replace(".", "_"), master, " ".join(connections)))
patch.extend(lines)

with open(args.patch, "w") as patch_file:
    patch_file.write("\n".join(patch) + "\n")
print("eco-patch: %d new registers, %d gates copied, %d base gates reused, %d points rewired" % (
    len(new_registers), len(gates), len(reused), len(lines)))
