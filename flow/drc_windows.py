#!/usr/bin/env python3
# DRC window coverage by seed

import argparse
import json
import os
import re
import sys

WINDOWS_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
RUN_FOLDER = re.compile(r"(\w+?)_(default|\d+)$")


def fail(message):
    print("drc_windows: FAIL: " + message, flush=True)
    sys.exit(1)


def read_run(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail("%s: cannot read the report (%s)" % (path, error))

    try:
        name = report["name"]
        drc = report["checks"]["drc"]
        status = drc["status"]
        items = drc["items"]
        notes = drc.get("notes", [])
        figures = drc["figures"]
        violations = figures["drc_violations"]["value"]
        stock = figures["drc_stock_markers"]["value"]
    except (KeyError, TypeError):
        if isinstance(report, dict) and "drc" in report.get("not_run", []):
            fail("%s: the DRC did not run" % path)
        fail("%s: no DRC check with items and figures" % path)
    if status not in ("pass", "fail"):
        fail("%s: DRC status is %s" % (path, status))

    # Take the sample size from the note
    sample = None
    for note in notes:
        match = WINDOWS_NOTE.search(note)
        if match:
            sample = (int(match.group(1)), int(match.group(2)))
    if sample is None:
        fail("%s: no note of the windows that the deck ran on" % path)

    # Collect the places of each failing rule
    places = {}
    failed = [item for item in items if item["status"] != "pass"]
    rules = {item["name"].split("/", 1)[1] for item in failed if item["name"].startswith("rule/")}
    markers = os.path.join(folder, "drc", "violations.txt")
    if rules:
        if not os.path.exists(markers):
            fail("%s: rules failed but %s is missing" % (path, markers))
        with open(markers) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] in rules:
                    places.setdefault(fields[0], []).append(" ".join(fields[1:]))

    return {
        "name": name,
        "status": status,
        "violations": violations,
        "stock": stock,
        "sample": sample,
        "failed": failed,
        "places": places,
    }


def seed_order(seed):
    return (-1, "") if seed == "default" else (int(seed), seed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="*", help="output folders named REVISION_SEED")
    parser.add_argument("--root", default="build/drc_windows", help="where to find them when none is given")
    arguments = parser.parse_args()

    # Find the runs
    folders = arguments.folders
    if not folders:
        if not os.path.isdir(arguments.root):
            fail("%s is not a folder" % arguments.root)
        folders = [os.path.join(arguments.root, entry) for entry in sorted(os.listdir(arguments.root))
                   if RUN_FOLDER.match(entry) and os.path.isdir(os.path.join(arguments.root, entry))]
        if not folders:
            fail("no run folders in %s" % arguments.root)

    # Read every run
    revisions = {}
    for folder in folders:
        folder = folder.rstrip("/")
        match = RUN_FOLDER.match(os.path.basename(folder))
        if not match:
            fail("%s: the folder is not named REVISION_SEED" % folder)
        print("reading %s" % folder, flush=True)
        run = read_run(folder)
        seeds = revisions.setdefault(run["name"], {})
        if match.group(2) in seeds:
            fail("%s: a second run of %s with seed %s" % (folder, run["name"], match.group(2)))
        seeds[match.group(2)] = run

    # Print each revision
    # The reports give how many windows a run read, never which, so the added,
    # cumulative and never-read columns stay unknown rather than guessed.
    for name in sorted(revisions):
        runs = revisions[name]
        print("\n%s" % name)
        print("%-8s %-5s %-8s %-6s %-10s %-13s %-6s %s" % (
            "seed", "drc", "judged", "stock", "sample", "windows", "added", "cumulative"))
        for seed in sorted(runs, key=seed_order):
            run = runs[seed]
            print("%-8s %-5s %-8d %-6d %-10s %-13s %-6s %s" % (
                seed, run["status"], run["violations"], run["stock"],
                "%d of %d" % run["sample"], "not reported", "-", "-"))
            for item in run["failed"]:
                print("  %s: %s" % (item["name"], item.get("text", "")))
                rule = item["name"].split("/", 1)[-1]
                for place in run["places"].get(rule, []):
                    print("    %s %s" % (rule, place))
        print("never read: not known, no report names the windows that were read")

    return 0


if __name__ == "__main__":
    sys.exit(main())
