# Placed picture by unit
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout_read import UNIT_PREFIXES

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--caption", required=True)
parser.add_argument("--stage", required=True, help="the layout's stage, for the caption")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--used", help="file whose lines 'use SPARE ...' name the spares that a change wired")
args = parser.parse_args()

UNITS = [
    ("ingress", 0xE6194B),
    ("meter", 0x3CB44B),
    ("park", 0x4363D8),
    ("calendar", 0xF58231),
    ("release", 0x911EB4),
    ("registers and AHB-Lite", 0x17BECF),
    ("pass-through", 0xBCBD22),
]
NEUTRAL = ("clock-tree, port and repair buffers", 0xB0B0B0)
UNKNOWN = ("no unit", 0x000000)
SPARE = ("spare cells", 0xFF00FF)
USED = ("spare cells used by the change", 0x005050)

BUFFERS = re.compile(r"^(clkbuf_|clkload|macro_clkbuf|hold\d|rebuffer\d|load_slew\d|split\d|wire\d|input\d|output\d)")
SKIPPED = re.compile(r"^(FILLER|TAP|PHY_EDGE)")

# Read cell sizes, pin directions and the macros from the LEFs
sizes = {}
outputs = defaultdict(set)
blocks = set()
for path in args.lefs:
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                outputs[macro].add(pin)
print(f"units: {len(sizes)} cell sizes from {len(args.lefs)} LEFs")

# Read the die, the placed components and the connections of each net
with open(args.def_file) as handle:
    text = handle.read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components_text = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
instances = {name: (master, int(x), int(y), orient) for name, master, x, y, orient in placed.findall(components_text)}
print(f"units: {len(instances)} placed components in {args.def_file}")

drivers = defaultdict(list)
loads = defaultdict(list)
nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for entry in re.split(r"\n\s*- ", nets_text)[1:]:
    connections = re.split(r"\s\+\s|;", entry, maxsplit=1)[0]
    net = connections.split(None, 1)[0]
    for inst, pin in pair.findall(connections):
        if inst == "PIN" or inst not in instances:
            continue
        if pin in outputs[instances[inst][0]]:
            drivers[net].append(inst)
        else:
            loads[net].append(inst)
inputs_of = defaultdict(list)
outputs_of = defaultdict(list)
for net, insts in loads.items():
    for inst in insts:
        inputs_of[inst].append(net)
for net, insts in drivers.items():
    for inst in insts:
        outputs_of[inst].append(net)
print(f"units: {len(set(drivers) | set(loads))} nets read")

# Give each cell its unit
# Cells that kept their module prefix take that module's unit. Synthesis is flat,
# so most gates lost it; each of those takes the unit that most of its loads have,
# found in waves back from the prefixed cells, and what drives no such load takes
# the unit of most of its drivers, in waves forward. Buffers pass units on like
# gates but are drawn in the neutral colour.
unit = {}
for name in instances:
    plain = name.replace("\\", "")
    for prefix, label in UNIT_PREFIXES:
        if plain.startswith(prefix):
            unit[name] = label
            break
by_prefix = set(unit)
order = [label for label, _ in UNITS]


def majority(labels):
    counts = Counter(labels)
    return max(counts, key=lambda label: (counts[label], -order.index(label)))


# Walk back to the drivers of labelled cells, each judged by its loads
frontier = set(unit)
while frontier:
    candidates = {driver for inst in frontier for net in inputs_of[inst] for driver in drivers[net]}
    found = {}
    for inst in candidates:
        if inst in unit or SKIPPED.match(inst):
            continue
        labels = [unit[load] for net in outputs_of[inst] for load in loads[net] if load in unit]
        if labels:
            found[inst] = majority(labels)
    unit.update(found)
    frontier = set(found)
by_loads = set(unit) - by_prefix

# Walk forward to the loads of labelled cells, each judged by its drivers
frontier = set(unit)
while frontier:
    candidates = {load for inst in frontier for net in outputs_of[inst] for load in loads[net]}
    found = {}
    for inst in candidates:
        if inst in unit or SKIPPED.match(inst):
            continue
        labels = [unit[driver] for net in inputs_of[inst] for driver in drivers[net] if driver in unit]
        if labels:
            found[inst] = majority(labels)
    unit.update(found)
    frontier = set(found)

# Sort the placed cells for drawing
macros = [name for name in instances if instances[name][0] in blocks]
buffers = [name for name in instances if BUFFERS.match(name)]

# A change's used spares, the flops among them under their registers' names
used = set()
renamed = set()
if args.used:
    plain = {name.replace("\\", ""): name for name in instances}
    with open(args.used) as patch:
        for line in patch:
            words = line.split()
            if words[:1] == ["use"]:
                used.add(words[1])
            elif words[:1] == ["name"]:
                if words[2] not in plain:
                    sys.exit("units: FAIL, %s names %s, which this layout lacks" % (args.used, words[2]))
                used.add(plain[words[2]])
                renamed.add(plain[words[2]])
    spares_found = {name for name in instances if name.startswith("spare_")} | renamed
    if not used or not used <= spares_found:
        sys.exit("units: FAIL, %s names no spare cell of this layout" % args.used)
spares = [name for name in instances if name.startswith("spare_") or name in renamed]
logic = [name for name in instances
         if not SKIPPED.match(name) and not BUFFERS.match(name) and name not in macros and name not in spares]
missing = [name for name in logic if name not in unit]
by_drivers = set(unit) - by_prefix - by_loads
print(f"units: {len(logic)} logic cells, {len(by_prefix.intersection(logic))} by module prefix, "
      f"{len(by_loads.intersection(logic))} by their loads, {len(by_drivers.intersection(logic))} by their drivers, "
      f"{len(missing)} without a unit")
print(f"units: {len(buffers)} clock-tree, port and repair buffers in the neutral colour, {len(macros)} macros")
if spares:
    print(f"units: {len(spares)} spare cells and their tie cells in their own colour, {len(used)} of them used")

# Show the spare cells, where the layout has them, in a colour and key entry of their own
shown = UNITS + [NEUTRAL, UNKNOWN] + ([SPARE] if spares else []) + ([USED] if used else [])

# Draw each cell as its placed box on its unit's layer
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("twm_units")
layers = {}
for index, (label, _) in enumerate(shown, start=1):
    layers[label] = layout.layer(index, 0)
outline = layout.layer(20, 0)
names = layout.layer(21, 0)


def footprint(name):
    master, x, y, orient = instances[name]
    width, height = (round(value * dbu) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


for name in logic:
    top.shapes(layers[unit.get(name, UNKNOWN[0])]).insert(footprint(name))
for name in buffers:
    top.shapes(layers[NEUTRAL[0]]).insert(footprint(name))
for name in spares:
    top.shapes(layers[USED[0] if name in used else SPARE[0]]).insert(footprint(name))

# Outline the die and the macros, and label each macro by its memory
x0, y0, x1, y1 = die
top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
text_size = round(2.0 * dbu)
for name in macros:
    box = footprint(name)
    top.shapes(outline).insert(box)
    memory = re.search(r"u_(\w+?)_ram(\d?)\.u_macro", name.replace("\\", ""))
    label = memory.group(1) + memory.group(2) if memory else name
    text = db.Text(label, db.Trans(db.Trans.R90, box.center().x + text_size // 2, box.center().y - len(label) * text_size // 3))
    text.size = text_size
    top.shapes(names).insert(text)

# Add the key below the die
counts = Counter(unit.get(name, UNKNOWN[0]) for name in logic)
counts[NEUTRAL[0]] = len(buffers)
counts[SPARE[0]] = len(spares) - len(used)
counts[USED[0]] = len(used)
step = round(4.0 * dbu)
swatch = round(2.5 * dbu)
key = shown
columns = 3
for index, (label, _) in enumerate(key):
    column, row = index % columns, index // columns
    left = x0 + column * (x1 - x0) // columns
    top_edge = y0 - step * (row + 1)
    top.shapes(layers[label]).insert(db.Box(left, top_edge, left + swatch, top_edge + swatch))
    text = db.Text(f"{label} ({counts[label]})", db.Trans(left + swatch + step // 4, top_edge + swatch // 4))
    text.size = text_size * 4 // 5
    top.shapes(names).insert(text)

# Render the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "2")
view.show_layout(layout, False)
view.clear_layers()
for label, colour in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[label]).layer}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, width in (("20/0", 2), ("21/0", 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = 0x000000
    node.fill_color = 0x000000
    node.dither_pattern = 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(top.dbbox().enlarged(2.0))
box = top.bbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"units: wrote {args.out}, {args.width} x {height} pixels")

# Write the colour key beside the picture
with open(args.caption, "w") as caption:
    caption.write(f"Cells of the {args.stage} ({args.def_file}) by unit, {len(logic)} logic cells and {len(macros)} macros\n")
    for label, colour in key:
        caption.write(f"#{colour:06x}  {label:36s} {counts[label]:6d}\n")
    caption.write("Macros are outlined in black and named by their memory.\n")
print(f"units: wrote {args.caption}")
