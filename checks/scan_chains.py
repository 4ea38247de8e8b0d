#!/usr/bin/env python3
# Scan chain tracer

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True, help="SystemVerilog header for the shift testbench")
parser.add_argument("--scan-cell", default="SDFH*")
args = parser.parse_args()

scan_cell = re.compile(args.scan_cell.replace("*", ".*") + "$")
buffer_cell = re.compile(r"(BUF|HB)\w*_ASAP7_")
inverter_cell = re.compile(r"(INV|CKINV)\w*_ASAP7_")

# Read the instances and assignments of the flat netlist
print("scan: reading %s" % args.netlist)
with open(args.netlist) as netlist:
    text = re.sub(r"//[^\n]*", "", netlist.read())
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
assign = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
loads = collections.defaultdict(list)
aliases = {}
scan_flops = 0
for statement in text.split(";"):
    match = assign.match(statement)
    if match:
        aliases.setdefault(match.group(2), []).append(match.group(1))
        continue
    match = instance.match(statement)
    if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
        continue
    cell, name, pins = match.groups()
    pins = dict(connection.findall(pins))
    if scan_cell.match(cell):
        scan_flops += 1
        if "SI" in pins:
            loads[pins["SI"]].append(("flop", name, pins.get("QN")))
    elif buffer_cell.match(cell) and "A" in pins and "Y" in pins:
        loads[pins["A"]].append(("buffer", name, pins["Y"]))
    elif inverter_cell.match(cell) and "A" in pins and "Y" in pins:
        loads[pins["A"]].append(("inverter", name, pins["Y"]))
if scan_flops == 0:
    print("scan: FAIL, no %s flops in the netlist" % args.scan_cell)
    sys.exit(1)


# Follow a net through buffers and inverters to the next scan input or port.
# Functional loads of a flop output branch off here too, so exactly one scan
# input or the chain's own port must be found among all the branches.
def step(net, wanted_port):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == wanted_port or wanted_port in aliases.get(net, []):
            found.append(("port", None, inversions))
        for kind, name, output in loads.get(net, []):
            if kind == "flop":
                found.append((kind, (name, output), inversions))
            else:
                pending.append((output, inversions + (kind == "inverter")))
    if len(found) != 1:
        return ("fork" if found else "open"), None, 0
    return found[0]


# Trace every chain from scan_in to scan_out
width = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\s*;", text)
if not width:
    print("scan: FAIL, the netlist has no scan_in bus")
    sys.exit(1)
chains = []
failures = 0
for index in range(int(width.group(1)) + 1):
    net = "scan_in[%d]" % index
    port = "scan_out[%d]" % index
    length = 0
    inversions = 0
    visited = set()
    while True:
        kind, flop, count = step(net, port)
        inversions += count
        if kind != "flop":
            break
        if flop[0] in visited:
            kind = "loop"
            break
        visited.add(flop[0])
        length += 1
        inversions += 1
        net = flop[1]
        if net is None:
            kind = "open"
            break
    if kind != "port":
        problem = {"fork": "forked", "loop": "a loop"}.get(kind, "broken")
        print("scan: FAIL, chain %d is %s after %d flops" % (index, problem, length))
        failures += 1
    else:
        print("scan: chain %d, %d flops, %s" % (index, length, "inverting" if inversions % 2 else "non-inverting"))
    chains.append((length, inversions % 2))

on_chains = sum(length for length, _ in chains)
if on_chains != scan_flops:
    print("scan: FAIL, %d of %d scan flops are on the chains" % (on_chains, scan_flops))
    failures += 1
if failures or not chains:
    print("scan: FAIL, chains not traced")
    sys.exit(1)

with open(args.output, "w") as header:
    header.write("// Scan chains traced from %s\n" % args.netlist)
    header.write("localparam int CHAINS = %d;\n" % len(chains))
    header.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _ in chains))
    header.write("localparam bit INVERT [CHAINS] = '{%s};\n" % ", ".join(str(invert) for _, invert in chains))
    header.write("localparam int LONGEST = %d;\n" % max(length for length, _ in chains))
print("scan: %d chains hold all %d scan flops" % (len(chains), scan_flops))
