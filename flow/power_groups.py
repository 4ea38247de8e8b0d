#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power table."""
import argparse
import re
import sys

GROUPS = ("macros", "macro clock gates", "clock tree", "registers", "read data cells", "combinational")
MACRO_GATE = re.compile(r"\.u_(r|w)?clk_gate(_lower|_upper)?\.u_icg$")


def group_of(instance, cell, macros, read_cells):
    """Name the group of one instance."""
    if cell in macros:
        return "macros"
    if cell.startswith("ICG") and MACRO_GATE.search(instance):
        return "macro clock gates"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|macro_clkbuf|macro_gate_buf)", instance):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if instance in read_cells:
        return "read data cells"
    return "combinational"


def locked_macro_power(limits):
    """Read the macros' locked power per instance, in mW, from a limits file."""
    power = {}
    for line in open(limits):
        match = re.match(r"\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)", line)
        if match:
            power[match.group(1)] = float(match.group(2))
    if not power:
        sys.exit(f"power: FAIL, no macro power in {limits}")
    return power


def read_data_cells(netlist, macros):
    """Give the cells that a macro's read data drives first, from a gate-level netlist."""
    text = open(netlist).read()
    nets = set()
    cells = set()
    statements = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S)
    for master, name, body in statements:
        if master in macros:
            match = re.search(r"\.(rdata_out|rd_out)\s*\(\s*\{?(.*?)\}?\s*\)\s*(,|$)", body, flags=re.S)
            if not match:
                sys.exit(f"power: FAIL, no read data on macro {name} in {netlist}")
            nets.update(net.strip() for net in match.group(2).split(",") if net.strip())
    for master, name, body in statements:
        if master in macros:
            continue
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", body):
            if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK") and net in nets:
                cells.add(name.lstrip("\\"))
    if not nets or not cells:
        sys.exit(f"power: FAIL, no macro read data or no cell on it in {netlist}")
    return cells


def read_table(path, locked, read_cells):
    """Sum dynamic power by group, leakage of the macros and of the rest, each macro and the locked part, in mW."""
    dynamic = dict.fromkeys(GROUPS, 0.0)
    leakage = {"macros": 0.0, "cells": 0.0}
    macros = {}
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power: FAIL, unexpected header in {path}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power: FAIL, unparsed line in {path}: {line.strip()}")
            instance, cell = fields[0], fields[1]
            internal, switching, leak = (float(value) * 1e3 for value in fields[2:5])
            group = group_of(instance, cell, locked, read_cells)
            dynamic[group] += internal + switching
            leakage["macros" if group == "macros" else "cells"] += leak
            if group == "macros":
                macros[instance] = (cell, internal + switching, leak)
            rows += 1
    if not rows or not macros:
        sys.exit(f"power: FAIL, no instances or no macros in {path}")
    locked_total = sum(locked[cell] for cell, _, _ in macros.values())
    return dynamic, leakage, macros, locked_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+",
                        help="NAME=instances.tsv[:limits.toml[:netlist.v]], one for each run to compare")
    parser.add_argument("--limits", required=True, help="limits file with the macros' locked power, where a run names none")
    args = parser.parse_args()

    runs = []
    for entry in args.tables:
        name, _, paths = entry.partition("=")
        path, limits, netlist = (paths.split(":") + [args.limits, ""])[:3]
        locked = locked_macro_power(limits or args.limits)
        print(f"power: reading {path} with {limits or args.limits}", file=sys.stderr)
        read_cells = read_data_cells(netlist, locked) if netlist else set()
        runs.append((name, read_table(path, locked, read_cells)))

    # Print the groups side by side, in mW
    width = max(12, *(len(name) for name, _ in runs))
    print(f"{'group':<26}" + "".join(f"{name:>{width + 2}}" for name, _ in runs))
    rows = [(f"{group}, dynamic", lambda run, group=group: run[0][group]) for group in GROUPS]
    rows.append(("macros, leakage", lambda run: run[1]["macros"]))
    rows.append(("other cells, leakage", lambda run: run[1]["cells"]))
    rows.append(("macros, locked", lambda run: run[3]))
    rows.append(("total", lambda run: sum(run[0].values()) + sum(run[1].values()) + run[3]))
    for label, value in rows:
        print(f"{label:<26}" + "".join(f"{value(run):>{width + 2}.2f}" for _, run in runs))

    # Print each macro's dynamic and leakage power, and the macro count
    print()
    print(f"{'macros':<26}" + "".join(f"{len(run[2]):>{width + 2}d}" for _, run in runs))
    for instance in sorted(set().union(*(run[2] for _, run in runs))):
        values = "".join(f"{run[2][instance][1]:>{width + 2}.3f}" if instance in run[2] else f"{'':>{width + 2}}"
                         for _, run in runs)
        print(f"{instance:<58}{values}")


if __name__ == "__main__":
    main()
