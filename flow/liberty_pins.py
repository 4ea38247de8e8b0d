"""Liberty pin reader for the change scripts"""

import gzip
import re

GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
ATTRIBUTE = re.compile(r"^\s*(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;")


def read_pins(paths):
    """Give each cell's pins and buses with their direction and function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = GROUP.match(line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                        cells.setdefault(cell, {})
                    else:
                        pin = match.group(2)
                        cells[cell].setdefault(pin, {})
                    continue
                match = ATTRIBUTE.match(line)
                if match and cell and pin:
                    cells[cell][pin][match.group(1)] = match.group(2).strip()
    return cells
