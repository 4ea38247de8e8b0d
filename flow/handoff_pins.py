#!/usr/bin/env python3
# Pin order for the neighbouring blocks

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_read import read_def  # noqa: E402
from pin_order import pin_rows  # noqa: E402

FIELDS = ["edge", "order", "port", "direction", "layer", "position_um"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--edges", nargs="+", default=["west", "east"])
    parser.add_argument("-o", "--output", required=True, help="folder for one file an edge")
    args = parser.parse_args()

    print("pins: reading %s" % args.def_file)
    rows = pin_rows(read_def(args.def_file))

    # Order runs from the south end of a west or east edge and from the west end of a north or south edge
    for edge in args.edges:
        along = "y_um" if edge in ("west", "east") else "x_um"
        on_edge = [row for row in rows if row["edge"] == edge]
        if not on_edge:
            sys.exit("pins: FAIL, no signal pin on the %s edge" % edge)
        path = os.path.join(args.output, "pins_%s.csv" % edge)
        with open(path, "w", newline="") as output:
            writer = csv.DictWriter(output, fieldnames=FIELDS, lineterminator="\n")
            writer.writeheader()
            for row in on_edge:
                writer.writerow({"edge": edge, "order": row["order"], "port": row["port"],
                                 "direction": row["direction"], "layer": row["layer"], "position_um": row[along]})
        layers = sorted({row["layer"] for row in on_edge})
        print("pins: %-5s %4d pins on %s, written to %s" % (edge, len(on_edge), " ".join(layers), path))


if __name__ == "__main__":
    main()
