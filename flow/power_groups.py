#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power table."""
import argparse
import re
import sys

GROUPS = ("macros", "clock tree", "registers", "combinational")


def group_of(instance, cell, macros):
    """Name the group of one instance."""
    if cell in macros:
        return "macros"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|macro_clkbuf|macro_gate_buf)", instance):
        return "clock tree"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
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


def read_table(path, locked):
    """Sum dynamic power by group, leakage, each macro and the locked part, in mW."""
    dynamic = dict.fromkeys(GROUPS, 0.0)
    leakage = 0.0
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
            group = group_of(instance, cell, locked)
            dynamic[group] += internal + switching
            leakage += leak
            if group == "macros":
                macros[instance] = (cell, internal + switching, leak)
            rows += 1
    if not rows or not macros:
        sys.exit(f"power: FAIL, no instances or no macros in {path}")
    locked_total = sum(locked[cell] for cell, _, _ in macros.values())
    return dynamic, leakage, macros, locked_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="NAME=instances.tsv, one for each run to compare")
    parser.add_argument("--limits", required=True, help="limits file with the macros' locked power")
    args = parser.parse_args()

    locked = locked_macro_power(args.limits)
    runs = []
    for entry in args.tables:
        name, _, path = entry.partition("=")
        print(f"power: reading {path}", file=sys.stderr)
        runs.append((name, read_table(path, locked)))

    # Print the groups side by side, in mW
    width = max(12, *(len(name) for name, _ in runs))
    print(f"{'group':<26}" + "".join(f"{name:>{width + 2}}" for name, _ in runs))
    rows = [(f"{group}, dynamic", lambda run, group=group: run[0][group]) for group in GROUPS]
    rows.append(("leakage", lambda run: run[1]))
    rows.append(("macros, locked", lambda run: run[3]))
    rows.append(("total", lambda run: sum(run[0].values()) + run[1] + run[3]))
    for label, value in rows:
        print(f"{label:<26}" + "".join(f"{value(run):>{width + 2}.2f}" for _, run in runs))

    # Print each macro's dynamic power
    print()
    for instance in sorted(runs[0][1][2]):
        values = "".join(f"{run[2].get(instance, ('', float('nan'), 0))[1]:>{width + 2}.3f}" for _, run in runs)
        print(f"{instance:<44}{values}")


if __name__ == "__main__":
    main()
