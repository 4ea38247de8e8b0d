#!/usr/bin/env python3
# Switching activity from the workload dump

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(")
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
REGISTER_CELLS = ("SDF", "DFF")


def split_bit(name):
    """Split 'a.b.c_q[3]' into the scope 'a.b', the signal 'c_q' and the bit 3."""
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    path, bit = match.group(1), match.group(2)
    scope, _, signal = path.rpartition(".")
    return scope, signal, None if bit is None else int(bit)


def read_netlist(path, clocks):
    """Return the pins to annotate as (scope, signal, bit, target, inverted), and the input ports."""
    pins = []
    ports = []
    macro = None
    with open(path) as netlist:
        for line in netlist:
            match = INPUT.match(line)
            if match:
                msb, lsb, name = match.groups()
                if name in clocks:
                    continue
                if msb is None:
                    ports.append(("", name, None, name, False))
                else:
                    for bit in range(int(lsb), int(msb) + 1):
                        ports.append(("", name, bit, "%s[%d]" % (name, bit), False))
                continue
            match = INSTANCE.match(line)
            if match:
                cell, name = match.group(1), match.group(2).lstrip("\\")
                macro = None
                if cell.startswith(REGISTER_CELLS):
                    # Registers keep their RTL name up to the suffix that synthesis adds, and drive QN only
                    scope, signal, bit = split_bit(name.split("$")[0])
                    pins.append((scope, signal, bit, name + "/QN", True))
                elif cell.startswith("ICG"):
                    pins.append((name, "GCLK", None, name + "/GCLK", False))
                elif cell.startswith("fake"):
                    macro = name
            if macro:
                for port in CONNECTION.findall(line):
                    pins.append((macro, port, "bus", macro + "/" + port, False))
    return pins, ports


def read_header(dump, scope):
    """Return {(scope, signal): (code, kind, width, lsb)} for every variable under scope."""
    stack = []
    found = {}
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            path = ".".join(stack)
            if path != scope and not path.startswith(scope + "."):
                continue
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                lsb = min(int(end) for end in words[5].strip("[]").split(":"))
            found[(path[len(scope) + 1:], name)] = (code, kind, width, lsb)
        elif words[0] == "$enddefinitions":
            return found
    sys.exit("activity: FAIL, the dump has no end of definitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance of the design in the dump, such as twm_tb.dut")
    parser.add_argument("--clock", required=True, help="clock that activity is counted against")
    parser.add_argument("--clocks", default="", help="input ports that carry clocks, left to the constraints")
    parser.add_argument("--from-cycle", type=int, default=0, help="first clock cycle of the window")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    clocks = set(args.clocks.split(",")) | {args.clock}
    pins, ports = read_netlist(args.netlist, clocks)
    print("activity: %d register, clock gate and macro pins and %d input bits in %s"
          % (len(pins), len(ports), args.netlist))

    dump = open(args.dump)
    signals = read_header(dump, args.scope)
    clock_code = signals[("", args.clock)][0]

    # Match each pin to a bit of a dumped signal, and a macro's output bus to every bit it has
    wanted = {}
    targets = []
    missing = []
    for scope, signal, bit, target, inverted in pins + ports:
        entry = signals.get((scope, signal))
        if bit == "bus":
            if entry is None or entry[1] != "reg":
                continue
            code, kind, width, lsb = entry
            for index in range(width):
                wanted.setdefault(code, set()).add(index)
                targets.append(("%s[%d]" % (target, lsb + index), code, index, inverted))
            continue
        if entry is None or (bit is not None and not entry[3] <= bit < entry[3] + entry[2]):
            missing.append(target)
            continue
        code, kind, width, lsb = entry
        index = 0 if bit is None else bit - lsb
        wanted.setdefault(code, set()).add(index)
        targets.append((target, code, index, inverted))
    print("activity: %d pins matched to the dump, %d not found" % (len(targets), len(missing)))
    for target in missing[:5]:
        print("activity: not in the dump: %s" % target)
    if len(missing) > 0.05 * (len(targets) + len(missing)):
        sys.exit("activity: FAIL, more than 5% of the pins are not in the dump")

    # Count toggles and high time of each wanted bit over the window
    value = dict.fromkeys(list(wanted) + [clock_code], 0)
    toggles = {code: [0] * (max(bits) + 1) for code, bits in wanted.items()}
    high = {code: [0] * (max(bits) + 1) for code, bits in wanted.items()}
    rose = {code: [0] * (max(bits) + 1) for code, bits in wanted.items()}
    now = 0
    start = None
    edges = 0
    for line in dump:
        head = line[0]
        if head == "#":
            now = int(line[1:])
            continue
        if head == "b":
            bits, code = line[1:].split()
            new = int(bits.replace("x", "0").replace("z", "0"), 2)
        elif head in "01xz":
            code = line[1:].strip()
            new = 1 if head == "1" else 0
        else:
            continue
        if code == clock_code and new and not value[clock_code]:
            edges += 1
            if edges == args.from_cycle + 1:
                start = now
                for wanted_code in wanted:
                    for index in wanted[wanted_code]:
                        rose[wanted_code][index] = now
        if code not in wanted:
            if code == clock_code:
                value[code] = new
            continue
        changed = value[code] ^ new
        value[code] = new
        if start is None:
            continue
        while changed:
            lowest = changed & -changed
            index = lowest.bit_length() - 1
            changed ^= lowest
            if index >= len(toggles[code]):
                continue
            toggles[code][index] += 1
            if new >> index & 1:
                rose[code][index] = now
            else:
                high[code][index] += now - rose[code][index]
    if start is None:
        sys.exit("activity: FAIL, the dump ends before cycle %d" % args.from_cycle)
    cycles = edges - args.from_cycle
    length = now - start
    print("activity: window of %d cycles from cycle %d" % (cycles, args.from_cycle))

    # Write one line a pin: name, toggles per cycle, share of time high
    total = 0.0
    with open(args.output, "w") as output:
        for target, code, index, inverted in targets:
            held = high[code][index] + (now - rose[code][index] if value[code] >> index & 1 else 0)
            duty = held / length
            if inverted:
                duty = 1.0 - duty
            activity = toggles[code][index] / cycles
            total += activity
            kind = "port" if "/" not in target else "pin"
            output.write("%s %s %.6f %.4f\n" % (kind, target, activity, duty))
    print("activity: mean %.4f toggles per cycle over %d pins, written to %s"
          % (total / max(len(targets), 1), len(targets), args.output))


if __name__ == "__main__":
    main()
