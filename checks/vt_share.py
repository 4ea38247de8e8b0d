#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import sys

from layout_read import read_def, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
args = parser.parse_args()

print("vt: reading %s" % args.def_file)
macros, _ = read_lef(args.lef)
design = read_def(args.def_file)

# Count standard cells by threshold, leaving out macros, taps and fill
counts = collections.Counter()
unknown = set()
for name, master in design["components"]:
    if master not in macros:
        unknown.add(master)
        continue
    kind = macros[master]["class"]
    if kind != "CORE" and kind not in ("CORE TIEHIGH", "CORE TIELOW"):
        continue
    threshold = master.rsplit("_", 1)[-1]
    counts[{"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(threshold, threshold)] += 1

if unknown:
    print("vt: FAIL, masters missing from the LEF files: %s" % " ".join(sorted(unknown)[:10]))
    sys.exit(1)
total = sum(counts.values())
if total == 0:
    print("vt: FAIL, no standard cells found")
    sys.exit(1)

for threshold in sorted(counts):
    print("vt: %-5s %6d cells  %5.1f%%" % (threshold, counts[threshold], 100.0 * counts[threshold] / total))
share = 100.0 * counts["SLVT"] / total
if share > args.limit:
    print("vt: FAIL, SLVT share %.1f%% of %d cells is over %.0f%%" % (share, total, args.limit))
    sys.exit(1)
print("vt: pass, SLVT share %.1f%% of %d cells, limit %.0f%%" % (share, total, args.limit))
