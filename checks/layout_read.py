# Layout readers for the own checks

import gzip
import re

# The design's units by instance prefix, the park's ahead of the calendar that holds it
UNIT_PREFIXES = [
    ("u_calendar.u_park.", "park"),
    ("u_calendar.", "calendar"),
    ("u_meter.", "meter"),
    ("u_ingress.", "ingress"),
    ("u_release.", "release"),
    ("u_regs.", "registers and AHB-Lite"),
    ("u_ahb.", "registers and AHB-Lite"),
    ("u_passthru.", "pass-through"),
]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    """Return each macro's size in um, class and pins with their direction and use, and each site's size."""
    macros = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                # A SITE statement inside a macro ends with a semicolon and opens no block
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and not words[-1].endswith(";"):
                    name, kind, pin = words[1], words[0], None
                    if kind == "MACRO":
                        macros[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                elif name and kind == "MACRO" and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        macros[name]["width"], macros[name]["height"] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return macros, sites


def pin_rect(offset, at, orient):
    x0, y0, x1, y1 = offset
    turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
    a, b, c, d = turns[orient]
    xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
    return (at[0] + min(xs), at[1] + min(ys), at[0] + max(xs), at[1] + max(ys))


def read_def(path):
    """Return the die, rows, components and pins of a DEF, in um."""
    design = {"die": None, "rows": [], "components": [], "pins": {}}
    scale = 1000.0
    section = None
    statement = ""
    number = r"(-?\d+)"
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            # Read the header
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(v) for v in re.findall(number, line)]
                    design["die"] = tuple(v / scale for v in values[:4])
                elif words[0] == "ROW":
                    site, x, y = words[2], int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    design["rows"].append((site, x / scale, y / scale, count_x, count_y))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Gather one statement, then take it apart
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if section == "COMPONENTS":
                design["components"].append((parts[1], parts[2]))
                continue
            pin = {"direction": "", "use": "", "layer": "", "rect": None, "status": "UNPLACED"}
            match = re.search(r"DIRECTION (\w+)", " ".join(parts))
            if match:
                pin["direction"] = match.group(1)
            match = re.search(r"USE (\w+)", " ".join(parts))
            if match:
                pin["use"] = match.group(1)
            joined = " ".join(parts)
            layer = re.search(r"LAYER (\S+) \( %s %s \) \( %s %s \)" % ((number,) * 4), joined)
            place = re.search(r"(PLACED|FIXED|COVER) \( %s %s \) (\w+)" % (number, number), joined)
            if layer and place:
                offset = [int(v) / scale for v in layer.groups()[1:]]
                at = (int(place.group(2)) / scale, int(place.group(3)) / scale)
                pin["layer"] = layer.group(1)
                pin["rect"] = pin_rect(offset, at, place.group(4))
                pin["status"] = place.group(1)
            design["pins"][parts[1]] = pin
    if design["die"] is None:
        raise ValueError("%s has no DIEAREA" % path)
    return design


def core_box(design, sites):
    """Return the bounding box of the rows, which OpenROAD takes as the core."""
    boxes = []
    for site, x, y, count_x, count_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + count_x * width, y + count_y * height))
    if not boxes:
        raise ValueError("the layout has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def edge_of(rect, die):
    """Return the die edge that a pin shape touches."""
    x0, y0, x1, y1 = rect
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return "inside"
