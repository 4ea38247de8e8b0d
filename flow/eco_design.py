#!/usr/bin/env python3
# ECO design description

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the base revision's design description")
parser.add_argument("--root", required=True, help="folder that holds the patched copies of rtl/ and tb/")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)


# Point a path of rtl/ or tb/ at its patched copy
def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return os.path.join(args.root, path)
    return path


# Keep the base order, drop files that the patch deleted and add the ones it created
def file_list(paths, folder, suffixes):
    kept = [moved(path) for path in paths if os.path.exists(moved(path))]
    for path in sorted(set(paths) - {path for path in paths if os.path.exists(moved(path))}):
        print("eco-rtl: %s removed by the patch" % path)
    copy = os.path.join(args.root, folder)
    if os.path.isdir(copy):
        for name in sorted(os.listdir(copy)):
            path = os.path.join(copy, name)
            if name.endswith(suffixes) and path not in kept:
                print("eco-rtl: %s added by the patch" % path)
                kept.append(path)
    return kept


design["files"] = file_list(design["files"], "rtl", (".v", ".sv"))
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design.get("bench")
if bench:
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    bench["data"] = [moved(path) for path in bench.get("data", [])]
for key in ("model",):
    if design.get(key):
        design[key] = moved(design[key])

missing = [path for path in design["files"] + (bench["files"] if bench else []) if not os.path.exists(path)]
if missing:
    print("eco-rtl: FAIL, missing %s" % " ".join(missing))
    sys.exit(1)

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print("eco-rtl: %d design files under %s" % (len(design["files"]), args.root))
