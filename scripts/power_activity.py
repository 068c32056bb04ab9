#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_activity.py : RTL activity renamed to the layout's cells
# ----------------------------------------------------------------------------
"""The layout netlist is flat: a register keeps its RTL name with the scopes
joined by dots and a suffix of synthesis ($_DFF_P_ and the like), and drives
an unnamed net. A kit cell or macro that the RTL instantiates keeps its
path and its pin names. Each RTL register bit is moved to the output pin of
its flop, with high and low time swapped where the flop drives QN, and each
cell's own ports to that cell. Ports of the top stay where they are.
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")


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


def read_cells(path):
    cells = {}
    registers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 2:
            continue
        name, master = fields[0], fields[1]
        outputs = fields[2].split(",") if len(fields) > 2 else []
        cells[plain(name)] = name
        if FLOP_MASTER.match(master) and REGISTER_SUFFIX.search(name):
            registers[REGISTER_SUFFIX.sub("", plain(name))] = (name, outputs)
    return cells, registers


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
    parser.add_argument("design")
    parser.add_argument("output")
    args = parser.parse_args()

    root = parse(open(args.rtl_activity).read())
    dut = find_scope(root, args.scope.split("."))
    if dut is None:
        sys.exit("power_activity: no scope %s in %s" % (args.scope, args.rtl_activity))
    nets = []
    walk(dut, [], nets)
    cells, registers = read_cells(args.cells)

    top = []
    pins = {}
    matched = set()
    for scope, name, durations in nets:
        path = ".".join(scope + [name])
        if path in registers:
            cell, outputs = registers[path]
            for output in outputs:
                pins.setdefault(cell, []).append(entry(output, durations, output == "QN"))
            matched.add(path)
        elif scope and ".".join(scope) in cells:
            pins.setdefault(cells[".".join(scope)], []).append(entry(name, durations, False))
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

    print("power_activity: %d of %d registers of the layout matched, %d cells and %d top nets written"
          % (len(matched), len(registers), len(pins), len(top)))


if __name__ == "__main__":
    main()
