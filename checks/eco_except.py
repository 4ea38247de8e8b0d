#!/usr/bin/env python3
# Removed cells of the ECO against the frozen check's except list

import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration with the [frozen] table")
parser.add_argument("eco_log", help="log of the ECO stage, with its 'eco: removed' line")
args = parser.parse_args()

# Read the generated cell names that the configuration excepts
print("eco-except: reading %s" % args.config)
with open(args.config, "rb") as handle:
    frozen = tomllib.load(handle).get("frozen")
if frozen is None:
    print("eco-except: FAIL, %s has no [frozen] table" % args.config)
    sys.exit(1)
generated = re.compile(r"^_\d+_$")
patterns = frozen.get("except", [])
listed = {name for name in patterns if generated.match(name)}

# Read the cells that the ECO stage removed
print("eco-except: reading %s" % args.eco_log)
removed = None
with open(args.eco_log) as log:
    for line in log:
        if line.startswith("eco: removed"):
            if removed is not None:
                print("eco-except: FAIL, %s prints the removed cells twice" % args.eco_log)
                sys.exit(1)
            removed = set(line.split()[2:])
if removed is None:
    print("eco-except: FAIL, no 'eco: removed' line in %s" % args.eco_log)
    sys.exit(1)

# Compare both ways: every removed cell is excepted, and every generated name is removed
missing = sorted(name for name in removed if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
extra = sorted(listed - removed)
if missing:
    print("eco-except: FAIL, removed but not excepted: %s" % " ".join(missing))
if extra:
    print("eco-except: FAIL, excepted but not removed: %s" % " ".join(extra))
if missing or extra:
    sys.exit(1)
print("eco-except: pass, the %d removed cells are excepted and the %d generated names in the list were removed" % (len(removed), len(listed)))
