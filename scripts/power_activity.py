#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py : RTL activity moved onto the layout's flops
# ----------------------------------------------------------------------------
"""Synthesis writes a record of every RTL register bit: the flop that holds
it with its output pin and polarity, or why it has none. Each bit's activity
goes to that pin, with high and low time swapped where the pin is inverted.
A kit cell or macro that the RTL instantiates keeps its path and its pin
names, so its ports go to that cell. Ports of the top stay where they are.

The simulator numbers the bits of a vector from 0 at its right end, whatever
its declared range, while the record and the netlist use the declared index
(carry_q[38:7] is dumped as carry_q[0] to carry_q[31]). The declared low
index of each register is taken from the record, which lists every bit,
removed ones too.
"""
import argparse
import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
FLOP_MASTER = re.compile(r"^(DFF|SDF)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def parse(text):
    text = re.sub(r"^\s*//.*$", "", text, flags=re.M)
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        sys.exit("power_activity: unbalanced parentheses in the activity file")
    return stack[0][0]


def plain(name):
    return name.replace("\\", "")


def child(node, key):
    for item in node:
        if isinstance(item, list) and item and item[0] == key:
            return item
    return None


def find_scope(node, path):
    """The INSTANCE node at the dotted path below the file's root."""
    for item in node:
        if isinstance(item, list) and item and item[0] == "INSTANCE" and plain(item[1]) == path[0]:
            return item if len(path) == 1 else find_scope(item, path[1:])
    return None


def walk(node, scope, nets):
    """Every net below node as (scope, name, durations)."""
    for item in node:
        if not isinstance(item, list) or not item:
            continue
        if item[0] in ("NET", "PORT"):
            for net in item[1:]:
                durations = {entry[0]: int(entry[1]) for entry in net[1:]
                             if isinstance(entry, list) and len(entry) == 2}
                nets.append((scope, plain(net[0]), durations))
        elif item[0] == "INSTANCE":
            walk(item, scope + [plain(item[1])], nets)


def split_bit(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_cells(path):
    cells = {}
    flops = set()
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            continue
        name, master = plain(fields[0]), fields[1]
        cells[name] = fields[0]
        if FLOP_MASTER.match(master):
            flops.add(name)
    return cells, flops


def read_record(path):
    bits = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("power_activity: unparsed line of the register record: %s" % line.strip())
        source, fate, instance, pin, polarity, detail = fields
        bits.append({"source": source, "fate": fate, "instance": plain(instance), "pin": pin,
                     "polarity": polarity, "detail": detail})
    if not bits:
        sys.exit("power_activity: the register record %s lists no register" % path)
    return bits


def entry(pin, durations, inverted):
    high, low = durations.get("T1", 0), durations.get("T0", 0)
    if inverted:
        high, low = low, high
    return "(%s (T0 %d) (T1 %d) (TX %d) (TC %d))" % (
        pin, low, high, durations.get("TX", 0), durations.get("TC", 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl_activity", help="SAIF of the simulation")
    parser.add_argument("scope", help="dotted path of the DUT in that file")
    parser.add_argument("cells", help="table of the layout's cells: name, master, outputs")
    parser.add_argument("record", help="register record of synthesis")
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("unmatched", help="list of the registers without activity, with the reason")
    parser.add_argument("--spare-flops", default="spare_*_flop_*",
                        help="pattern of the layout's spare flops, which no RTL register has")
    args = parser.parse_args()

    root = parse(open(args.rtl_activity).read())
    dut = find_scope(root, args.scope.split("."))
    if dut is None:
        sys.exit("power_activity: no scope %s in %s" % (args.scope, args.rtl_activity))
    nets = []
    walk(dut, [], nets)
    cells, flops = read_cells(args.cells)
    record = read_record(args.record)

    # Simulated bits by variable and position
    simulated = collections.defaultdict(dict)
    for scope, name, durations in nets:
        base, position = split_bit(".".join(scope + [name]))
        simulated[base][position] = durations

    # Declared range of each register
    indices = collections.defaultdict(list)
    for bit in record:
        base, index = split_bit(bit["source"])
        indices[base].append(index)
    low_index = {}
    for base, found in indices.items():
        if None in found:
            low_index[base] = None if len(found) == 1 else "mixed"
            continue
        span = max(found) - min(found) + 1
        width = len(simulated.get(base, {}))
        low_index[base] = min(found) if span == width == len(found) else "width"

    # Registers
    pins = collections.defaultdict(list)
    unmatched = []
    orphans = []
    matched_flops = set()
    for bit in record:
        source = bit["source"]
        base, index = split_bit(source)
        if bit["instance"] == "-":
            detail = "" if bit["detail"] == "-" else ", " + bit["detail"]
            unmatched.append((source, "synthesis: %s%s" % (bit["fate"], detail)))
            continue
        low = low_index[base]
        if low in ("mixed", "width"):
            orphans.append((source, "its declared range does not fit the %d simulated bits"
                            % len(simulated.get(base, {}))))
            continue
        position = None if index is None else index - low
        durations = simulated.get(base, {}).get(position)
        if durations is None:
            orphans.append((source, "no activity in the simulation"))
            continue
        if bit["instance"] not in cells:
            orphans.append((source, "no cell %s in the layout" % bit["instance"]))
            continue
        cell = cells[bit["instance"]]
        pins[cell].append(entry(bit["pin"], durations, bit["polarity"] == "inverted"))
        matched_flops.add(bit["instance"])

    spares = []
    for flop in sorted(flops - matched_flops):
        if fnmatch.fnmatchcase(flop, args.spare_flops):
            spares.append(flop)
        else:
            orphans.append((flop, "a flop of the layout that holds no register of the record"))

    # Kit cells and macros of the RTL, and the top's ports
    top = []
    for scope, name, durations in nets:
        if scope and ".".join(scope) in cells:
            pins[cells[".".join(scope)]].append(entry(name, durations, False))
        elif not scope:
            top.append(entry(name, durations, False))

    header = {key: child(root, key) for key in ("TIMESCALE", "DURATION")}
    if None in header.values():
        sys.exit("power_activity: no TIMESCALE or DURATION in %s" % args.rtl_activity)
    with open(args.output, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write('(DESIGN "%s")\n(DIVIDER / )\n' % args.design)
        for key, node in header.items():
            out.write("(%s)\n" % " ".join(node))
        out.write("(INSTANCE %s\n  (NET\n" % args.design)
        for line in top:
            out.write("    %s\n" % line)
        out.write("  )\n")
        for cell, lines in sorted(pins.items()):
            out.write("  (INSTANCE %s\n    (NET\n" % cell)
            for line in lines:
                out.write("      %s\n" % line)
            out.write("    )\n  )\n")
        out.write(")\n)\n")

    # Registers without activity
    reasons = collections.Counter(reason for _, reason in unmatched)
    with open(args.unmatched, "w") as out:
        out.write("# register bits of the record that carry no simulated activity, and why\n")
        out.write("# %-60s %6s\n" % ("reason", "bits"))
        for reason, count in sorted(reasons.items()):
            out.write("# %-60s %6d\n" % (reason, count))
        out.write("# %-60s %6d\n" % ("spare flops of the layout, no RTL register", len(spares)))
        out.write("# %-60s %6d\n" % ("neither matched nor listed", len(orphans)))
        for source, reason in unmatched:
            out.write("%s\t%s\n" % (source, reason))
        for flop in spares:
            out.write("%s\tspare flop of the layout, no RTL register\n" % flop)
        for source, reason in orphans:
            out.write("%s\tFAIL: %s\n" % (source, reason))

    matched = len(record) - len(unmatched) - len(orphans)
    print("power_activity: %d of %d registers of the record matched, %d listed with a reason, "
          "%d spare flops, %d cells and %d top nets written"
          % (matched, len(record), len(unmatched), len(spares), len(pins), len(top)))
    for reason, count in sorted(reasons.items()):
        print("power_activity: %6d listed: %s" % (count, reason))
    if orphans:
        for source, reason in orphans[:10]:
            print("power_activity: unmatched %s: %s" % (source, reason))
        layout_only = sum(1 for _, reason in orphans if reason.startswith("a flop of the layout"))
        print("power_activity: FAIL (neither matched nor listed: %d register bits of the record, "
              "%d flops of the layout, see %s)"
              % (len(orphans) - layout_only, layout_only, args.unmatched))
        sys.exit(1)


if __name__ == "__main__":
    main()
