#!/usr/bin/env python3
# Whole-die DRC in windows of 10 um

import argparse
import glob
import math
import os
import re
import signal
import subprocess
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

TAP_CELL = "TAPCELL_ASAP7_75t_R"
RULE_NAME = re.compile(r"^[A-Z][A-Za-z0-9]*(\.[A-Za-z0-9_\-]+)+$")


def say(message):
    print("drc-tiles: " + message, flush=True)


def fail(message):
    say("FAIL, " + message)
    sys.exit(1)


def read_table(path):
    if not os.path.exists(path):
        fail("no table %s" % path)
    with open(path) as table:
        lines = [line.rstrip("\n").split("\t") for line in table if line.strip()]
    if not lines:
        fail("empty table %s" % path)
    header = lines[0]
    return [dict(zip(header, fields)) for fields in lines[1:]]


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(str(row[key]) for key in header) + "\n")


def window_box(row):
    return db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))


def die_area(def_path):
    pattern = re.compile(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as lines:
        for line in lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.search(line)
            if match:
                if units is None:
                    fail("%s gives DIEAREA before UNITS" % def_path)
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return db.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    fail("no DIEAREA in %s" % def_path)


def cut(args):
    start = time.time()
    die = die_area(args.def_file)
    columns = math.ceil(round(die.width() / args.window, 6))
    rows = math.ceil(round(die.height() / args.window, 6))
    say("die %.3f x %.3f um, %d x %d windows of %g um, margin %g um"
        % (die.width(), die.height(), columns, rows, args.window, args.margin))
    names = ["x%02d_y%02d" % (column, row) for column in range(columns) for row in range(rows)]
    unknown = sorted(set(args.only or []) - set(names))
    if unknown:
        fail("no window %s on this die" % " ".join(unknown))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    say("read %s, top cell %s" % (args.gds, top.name))

    # Check that every shape lies inside the grid of windows
    grid = db.DBox(die.left, die.bottom, die.left + columns * args.window, die.bottom + rows * args.window)
    if not grid.contains(top.dbbox().p1) or not grid.contains(top.dbbox().p2):
        fail("the layout %s reaches outside the windows %s" % (top.dbbox(), grid))

    # The notch rule on active reads one whole polygon, so every active
    # polygon must fit within the margin to lie whole in the clip that it touches
    active = db.Region(top.begin_shapes_rec(layout.layer(11, 0)))
    active.merge()
    widest = max((max(polygon.bbox().width(), polygon.bbox().height()) for polygon in active.each()), default=0)
    widest *= layout.dbu
    if widest > args.margin:
        fail("an active polygon is %.3f um across, wider than the margin" % widest)
    say("widest active polygon %.3f um, within the margin" % widest)

    # List the tap cells once
    taps = [instance for instance in top.each_inst() if instance.cell.name == TAP_CELL]
    if not taps:
        fail("no %s in %s" % (TAP_CELL, top.name))
    say("%d tap cells" % len(taps))

    # Remove the results of an earlier cut, so that none of them counts
    clips = os.path.join(args.out, "clips")
    os.makedirs(clips, exist_ok=True)
    for path in glob.glob(os.path.join(clips, "*")):
        os.remove(path)
    for name in ("windows.tsv", "expected", "cut.seconds", "runs.tsv", "run.seconds",
                 "windows_read.tsv", "markers.txt", "judged.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    layers = [index for index in layout.layer_indexes()]
    table = []
    for column in range(columns):
        for row in range(rows):
            name = "x%02d_y%02d" % (column, row)
            if args.only and name not in args.only:
                continue
            window = db.DBox(die.left + column * args.window, die.bottom + row * args.window,
                             die.left + (column + 1) * args.window, die.bottom + (row + 1) * args.window)
            reach = window.enlarged(args.margin, args.margin).to_itype(layout.dbu)
            clip = layout.create_cell("%s_%s" % (top.name, name))

            # Copy the small instances that touch the enlarged window whole. Flatten
            # the larger ones (the rail vias run up to the width of the die, with
            # 5,130 cuts) to their shapes that touch it, because the deck then
            # spends minutes on the cuts of whole rows.
            instances = 0
            shapes = 0
            for instance in top.each_touching_inst(reach):
                box = instance.dbbox()
                if box.width() <= args.margin and box.height() <= args.margin:
                    clip.insert(instance.cell_inst)
                    instances += 1
                    continue
                for trans in instance.cell_inst.each_cplx_trans():
                    local = reach.transformed(trans.inverted())
                    for layer in layers:
                        shapes_in = layout.begin_shapes_touching(instance.cell_index, layer, local)
                        while not shapes_in.at_end():
                            clip.shapes(layer).insert(shapes_in.shape(), trans * shapes_in.trans())
                            shapes += 1
                            shapes_in.next()

            for layer in layers:
                for shape in top.shapes(layer).each_touching(reach):
                    clip.shapes(layer).insert(shape)
                    shapes += 1

            # Add the tap cell nearest the window, unless one is already in the clip
            def distance(instance):
                box = instance.dbbox()
                dx = max(0.0, box.left - window.right, window.left - box.right)
                dy = max(0.0, box.bottom - window.top, window.bottom - box.top)
                return math.hypot(dx, dy)
            nearest = min(taps, key=distance)
            tap_distance = distance(nearest)
            if not nearest.dbbox().touches(window.enlarged(args.margin, args.margin)):
                clip.insert(nearest.cell_inst)
                instances += 1

            # Write the clip flat. The deck files markers on shapes of a subcell
            # once, under one of its placements, which need not be in the window.
            clip.flatten(False)

            options = db.SaveLayoutOptions()
            options.select_cell(clip.cell_index())
            layout.write(os.path.join(clips, name + ".gds"), options)
            layout.delete_cell(clip.cell_index())
            table.append({"window": name, "x0": "%.4f" % window.left, "y0": "%.4f" % window.bottom,
                          "x1": "%.4f" % window.right, "y1": "%.4f" % window.top,
                          "instances": instances, "shapes": shapes, "tap_um": "%.3f" % tap_distance})
            if len(table) % 20 == 0:
                say("cut %d windows" % len(table))

    if not table:
        fail("no window selected")
    header = ["window", "x0", "y0", "x1", "y1", "instances", "shapes", "tap_um"]
    write_table(os.path.join(args.out, "windows.tsv"), header, table)
    with open(os.path.join(args.out, "expected"), "w") as expected:
        expected.write("%d\n" % len(table))
    with open(os.path.join(args.out, "cut.seconds"), "w") as seconds:
        seconds.write("%.1f\n" % (time.time() - start))
    say("cut %d clips into %s in %.0f s, farthest nearest tap %.2f um"
        % (len(table), clips, time.time() - start, max(float(row["tap_um"]) for row in table)))


def flat_deck(deck, out):
    # Run the deck flat on one thread. The shipped deck selects deep mode and
    # eight threads, and has no variable for either.
    with open(deck) as source:
        lines = source.read().split("\n")
    swaps = {"deep": "flat", "threads(8)": "threads(1)"}
    for old, new in swaps.items():
        places = [index for index, line in enumerate(lines) if line.strip() == old]
        if len(places) != 1:
            fail("%s has %d lines '%s', expected one" % (deck, len(places), old))
        lines[places[0]] = new
    path = os.path.join(out, "deck_flat.lydrc")
    with open(path, "w") as copy:
        copy.write("\n".join(lines))
    return path


def run(args):
    start = time.time()
    windows = read_table(os.path.join(args.out, "windows.tsv"))
    deck = flat_deck(args.deck, args.out)
    clips = os.path.join(args.out, "clips")
    say("deck %s, %d clips, %d at a time, %d s each at most" % (args.deck, len(windows), args.jobs, args.timeout))

    # Remove earlier results so that a stale report never counts
    stale = [os.path.join(clips, row["window"] + suffix) for row in windows for suffix in (".lyrdb", ".log")]
    stale += [os.path.join(args.out, name) for name in ("runs.tsv", "run.seconds", "windows_read.tsv")]
    for path in stale:
        if os.path.exists(path):
            os.remove(path)

    waiting = list(windows)
    running = {}
    results = []
    while waiting or running:
        while waiting and len(running) < args.jobs:
            row = waiting.pop(0)
            name = row["window"]
            log = open(os.path.join(clips, name + ".log"), "w")
            process = subprocess.Popen(
                ["klayout", "-b", "-r", deck,
                 "-rd", "in_gds=" + os.path.abspath(os.path.join(clips, name + ".gds")),
                 "-rd", "report_file=" + os.path.abspath(os.path.join(clips, name + ".lyrdb"))],
                stdout=log, stderr=subprocess.STDOUT)
            running[process.pid] = (process, name, time.time(), log)
        time.sleep(0.2)
        for pid in list(running):
            process, name, began, log = running[pid]
            done, status, usage = os.wait4(pid, os.WNOHANG)
            elapsed = time.time() - began
            if done == 0 and elapsed > args.timeout:
                os.kill(pid, signal.SIGKILL)
                done, status, usage = os.wait4(pid, 0)
                result = "timeout"
            elif done == 0:
                continue
            else:
                code = os.waitstatus_to_exitcode(status)
                result = "ok" if code == 0 else "exit %d" % code
            process.returncode = 0
            log.close()
            del running[pid]
            results.append({"window": name, "deck": result, "seconds": "%.1f" % elapsed,
                            "peak_mb": "%.0f" % (usage.ru_maxrss / 1024)})
            say("%s %s in %.0f s, %.0f MB (%d of %d)"
                % (name, result, elapsed, usage.ru_maxrss / 1024, len(results), len(windows)))

    write_table(os.path.join(args.out, "runs.tsv"), ["window", "deck", "seconds", "peak_mb"], results)
    with open(os.path.join(args.out, "run.seconds"), "w") as seconds:
        seconds.write("%.1f\n" % (time.time() - start))
    # Leave the verdict to judge, which lists the failed clips with the rest
    failed = [row["window"] for row in results if row["deck"] != "ok"]
    say("ran %d clips in %.0f s, %d failed" % (len(results), time.time() - start, len(failed)))


def rule_of(category):
    # The deck names one rule (M1.S.2) only in its description, and glues the
    # name to the description of a few others (V0.AUX.1-2 and more).
    name = category.name().strip().strip("'")
    if not name:
        name = category.description
    name = name.split(" :")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    if not RULE_NAME.match(name):
        fail("cannot name the rule of category '%s'" % category.name())
    return name


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
        else:
            fail("marker of unknown kind: %s" % value)
    if box.empty():
        fail("marker without geometry")
    return box


def judge(args):
    start = time.time()

    # Collect the rules that sign-off counted as stock in its own runs
    stock = set()
    folders = 0
    for pattern in args.stock:
        for path in glob.glob(os.path.join(pattern, "drc", "violations.txt")):
            folders += 1
            with open(path) as markers:
                for number, line in enumerate(markers, 1):
                    fields = line.split()
                    if not fields:
                        continue
                    if len(fields) != 5:
                        fail("%s line %d is not 'RULE x0 y0 x1 y1'" % (path, number))
                    stock.add(fields[0])
    if folders == 0:
        fail("no sign-off DRC output under %s" % " ".join(args.stock))
    say("%d stock rules from %d sign-off runs" % (len(stock), folders))

    windows = read_table(os.path.join(args.out, "windows.tsv"))
    with open(os.path.join(args.out, "expected")) as expected:
        count = int(expected.read())
    runs = {row["window"]: row for row in read_table(os.path.join(args.out, "runs.tsv"))}
    clips = os.path.join(args.out, "clips")

    # Read each clip's markers, and keep those that touch its own window
    markers = {}
    failed = []
    table = []
    for row in windows:
        name = row["window"]
        window = window_box(row)
        path = os.path.join(clips, name + ".lyrdb")
        state = runs.get(name, {"deck": "not run", "seconds": "", "peak_mb": ""})
        row.update({"deck": state["deck"], "seconds": state["seconds"], "peak_mb": state["peak_mb"],
                    "read": "no", "markers": 0, "judged": 0})
        table.append(row)
        if state["deck"] != "ok":
            failed.append("%s (%s)" % (name, state["deck"]))
            continue
        if not os.path.exists(path):
            failed.append("%s (no report)" % name)
            continue
        database = rdb.ReportDatabase("")
        try:
            database.load(path)
        except RuntimeError as error:
            failed.append("%s (report unreadable: %s)" % (name, error))
            continue
        rules = {}
        for category in database.each_category():
            rules[category.rdb_id()] = rule_of(category)
        subcells = set(cell.rdb_id() for cell in database.each_cell() if list(cell.each_reference()))
        for item in database.each_item():
            if item.cell_id() in subcells:
                fail("%s has markers in a subcell, so the clip was not flat" % path)
            box = marker_box(item)
            if not box.touches(window):
                continue
            rule = rules[item.category_id()]
            key = (rule, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
            row["markers"] += 1
            if rule not in stock:
                row["judged"] += 1
            markers.setdefault(key, name)
        row["read"] = "yes"

    header = ["window", "x0", "y0", "x1", "y1", "instances", "tap_um", "deck", "seconds", "peak_mb",
              "read", "markers", "judged"]
    write_table(os.path.join(args.out, "windows_read.tsv"), header, table)

    # Count unique markers by rule, since a marker on a window edge is seen twice
    by_rule = Counter(key[0] for key in markers)
    judged = sorted(key for key in markers if key[0] not in stock)
    with open(os.path.join(args.out, "markers.txt"), "w") as listing:
        for key in sorted(markers):
            listing.write("%s %.4f %.4f %.4f %.4f %s\n" % (key + (markers[key],)))
    with open(os.path.join(args.out, "judged.txt"), "w") as listing:
        for key in judged:
            listing.write("%s %.4f %.4f %.4f %.4f %s\n" % (key + (markers[key],)))
    for rule in sorted(by_rule):
        kind = "stock" if rule in stock else "JUDGED"
        say("%-6s %-22s %7d markers" % (kind, rule, by_rule[rule]))
    for key in judged[:args.show]:
        say("judged %s at (%.4f %.4f; %.4f %.4f) in window %s" % (key + (markers[key],)))
    if len(judged) > args.show:
        say("%d more judged markers in %s" % (len(judged) - args.show, os.path.join(args.out, "judged.txt")))

    read = sum(1 for row in table if row["read"] == "yes")
    seconds = {}
    for step in ("cut", "run"):
        path = os.path.join(args.out, step + ".seconds")
        seconds[step] = float(open(path).read()) if os.path.exists(path) else float("nan")
    say("windows read %d of %d, table in %s" % (read, count, os.path.join(args.out, "windows_read.tsv")))
    say("%d markers in %d rules, %d of them judged" % (len(markers), len(by_rule), len(judged)))
    say("time: cut %.0f s, deck %.0f s, judge %.0f s"
        % (seconds["cut"], seconds["run"], time.time() - start))

    errors = []
    if failed:
        errors.append("%d clips did not run: %s" % (len(failed), ", ".join(failed[:10])))
    if read != count or len(table) != count:
        errors.append("%d of %d windows read" % (read, count))
    if judged:
        rules = sorted(set(key[0] for key in judged))
        errors.append("%d markers in rules that sign-off judges: %s" % (len(judged), " ".join(rules)))
    if errors:
        for error in errors:
            say("FAIL, " + error)
        sys.exit(1)
    say("pass, every window read and every marker in a stock rule")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)

step = steps.add_parser("cut")
step.add_argument("--gds", required=True)
step.add_argument("--def", dest="def_file", required=True, help="DEF whose DIEAREA sets the grid")
step.add_argument("--out", required=True)
step.add_argument("--window", type=float, default=10.0)
step.add_argument("--margin", type=float, default=2.0)
step.add_argument("--only", nargs="+", help="cut only these windows, such as x09_y04")

step = steps.add_parser("run")
step.add_argument("--deck", required=True)
step.add_argument("--out", required=True)
step.add_argument("--jobs", type=int, default=6)
step.add_argument("--timeout", type=int, default=300)

step = steps.add_parser("judge")
step.add_argument("--out", required=True)
step.add_argument("--stock", nargs="+", required=True,
                  help="sign-off output folders whose drc/violations.txt lists the stock markers")
step.add_argument("--show", type=int, default=20)

args = parser.parse_args()
{"cut": cut, "run": run, "judge": judge}[args.step](args)
