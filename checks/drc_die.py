#!/usr/bin/env python3
# Markers of the whole-die DRC against the rules that sign-off leaves unjudged

import argparse
import glob
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("report", help="marker database of the whole-die run")
parser.add_argument("--stock", nargs="+", required=True,
                    help="sign-off output folders whose drc/violations.txt lists the stock markers")
args = parser.parse_args()

# Collect the rules that sign-off counted as stock in its own runs
stock = Counter()
folders = 0
for pattern in args.stock:
    for path in glob.glob(pattern + "/drc/violations.txt"):
        folders += 1
        with open(path) as markers:
            for line in markers:
                fields = line.split()
                if fields:
                    stock[fields[0]] += 1
if folders == 0:
    print("drc-die: FAIL, no sign-off DRC output under %s" % " ".join(args.stock))
    sys.exit(1)
print("drc-die: %d stock rules from %d sign-off runs" % (len(stock), folders))

# Count the markers of each rule, named as its description names it, because
# the deck gives one rule (M1.S.2) a blank category name
print("drc-die: reading %s" % args.report)
found = Counter()
names = {}
category = re.compile(r"<category>'?([^<']*)'?</category>")
name_line = re.compile(r"<name>([^<]*)</name>")
description_line = re.compile(r"<description>([^<]*)</description>")
last_name = None
in_items = False
complete = False
with open(args.report) as report:
    for line in report:
        if "<items" in line:
            in_items = True
        if "</report-database>" in line:
            complete = True
        if not in_items:
            match = name_line.search(line)
            if match:
                last_name = match.group(1)
            match = description_line.search(line)
            if match and last_name is not None:
                if not last_name.strip():
                    names[last_name] = match.group(1).split(" :")[0].strip()
                last_name = None
            continue
        match = category.search(line)
        if match:
            found[names.get(match.group(1), match.group(1))] += 1
if not in_items or not complete:
    print("drc-die: FAIL, %s is not a complete marker database" % args.report)
    sys.exit(1)

# Judge every rule with markers
failures = 0
for rule in sorted(found):
    if rule in stock:
        print("drc-die: stock %-20s %7d markers" % (rule, found[rule]))
    else:
        print("drc-die: FAIL %-20s %7d markers, in no sign-off run's stock list" % (rule, found[rule]))
        failures += 1
print("drc-die: %d markers in %d rules, %d of them stock" % (sum(found.values()), len(found), len(found) - failures))
if failures:
    print("drc-die: FAIL, %d rules with markers that sign-off would judge" % failures)
    sys.exit(1)
print("drc-die: pass, every marker lies in a rule that sign-off leaves unjudged")
