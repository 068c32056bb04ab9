#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# area_report.py : synthesized cell area by unit and by kind
# ----------------------------------------------------------------------------
"""Usage: area_report.py NETLIST SWAP_MAP OUT LEF...

Reads the synthesized netlist and the cells' LEF sizes, and writes the cell
area at freeze (flops at their scan twin) by unit and by kind. SWAP_MAP is
the flow's list of plain flops and their scan twins, as one string.
"""

import re
import sys
from collections import defaultdict

# Kinds, by master name
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")),
    ("adder", re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")),
    ("mux", re.compile(r"^(AO22|AOI22|AO222|AOI222|OA22|OAI22|AO33|AOI33)x")),
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^(BUF|HB)")),
]
KIND_NAMES = [name for name, _ in KINDS] + ["other"]


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.match(master):
            return name
    return "other"


def read_lefs(paths):
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, outputs


CELL_RE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_RE = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Cells as (master, name, {pin: net}); nets of output ports."""
    cells = []
    output_nets = set()
    current = None
    text = ""
    for line in open(path):
        stripped = line.strip()
        if current is None:
            match = CELL_RE.match(line)
            if match:
                current = (match.group(1), match.group(2).lstrip("\\"))
                text = ""
            elif stripped.startswith("output "):
                for name in stripped[7:].rstrip(";").split(","):
                    output_nets.add(name.split()[-1])
            continue
        text += stripped
        if stripped.endswith(");"):
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN_RE.findall(text)}
            cells.append((current[0], current[1], pins))
            current = None
    return cells, output_nets


def unit_of(name):
    if "." not in name:
        return None
    unit = name.split(".")[0]
    return re.sub(r"\[\d+\]$", "", unit)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, swap_map, out_path = sys.argv[1:4]
    sizes, outputs = read_lefs(sys.argv[4:])
    words = swap_map.split()
    twins = dict(zip(words[0::2], words[1::2]))
    cells, output_nets = read_netlist(netlist)
    if not cells:
        sys.exit("area_report: FAIL (no cells in %s)" % netlist)

    # Sinks of each net
    sinks = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        if master not in sizes:
            sys.exit("area_report: FAIL (no LEF size for %s)" % master)
        for pin, net in pins.items():
            if pin not in outputs[master]:
                sinks[net].append(index)

    # A named cell belongs to its unit. An unnamed gate belongs to the units
    # of the named cells and ports that its outputs reach, shared evenly.
    units = [None] * len(cells)
    for index, (master, name, pins) in enumerate(cells):
        unit = unit_of(name)
        if unit:
            units[index] = frozenset([unit])
    order = []
    state = [0] * len(cells)
    for start in range(len(cells)):
        if units[start] is not None or state[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                continue
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, True))
            master, name, pins = cells[index]
            for pin, net in pins.items():
                if pin in outputs[master]:
                    for sink in sinks[net]:
                        if units[sink] is None and not state[sink]:
                            stack.append((sink, False))
    for index in order:
        master, name, pins = cells[index]
        reached = set()
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            if net in output_nets or net.split("[")[0] in output_nets:
                reached.add("ports")
            for sink in sinks[net]:
                if units[sink] is not None:
                    reached |= units[sink]
        units[index] = frozenset(reached or ["unloaded"])

    # Sums
    area = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(float))
    macros = 0
    for index, (master, name, pins) in enumerate(cells):
        if master.startswith("fakeram"):
            macros += 1
            continue
        size = sizes[twins.get(master, master)]
        kind = kind_of(master)
        share = 1.0 / len(units[index])
        for unit in units[index]:
            area[unit][kind] += size * share
            count[unit][kind] += share

    total = sum(sum(row.values()) for row in area.values())
    with open(out_path, "w") as out:
        out.write("# cell area at freeze by unit and kind, um2 (flops at their scan twin)\n")
        out.write("# netlist %s, %d cells, %d macros\n" % (netlist, len(cells) - macros, macros))
        out.write("%-12s" % "unit" + "".join("%10s" % k for k in KIND_NAMES) + "%10s%8s\n" % ("total", "flops"))
        for unit in sorted(area, key=lambda u: -sum(area[u].values())):
            row = area[unit]
            out.write("%-12s" % unit + "".join("%10.1f" % row[k] for k in KIND_NAMES)
                      + "%10.1f%8d\n" % (sum(row.values()), round(count[unit]["flops"])))
        totals = [sum(area[u][k] for u in area) for k in KIND_NAMES]
        flops = sum(count[u]["flops"] for u in area)
        out.write("%-12s" % "total" + "".join("%10.1f" % t for t in totals)
                  + "%10.1f%8d\n" % (total, round(flops)))
        cell_count = defaultdict(float)
        for unit in count:
            for kind in count[unit]:
                cell_count[kind] += count[unit][kind]
        out.write("%-12s" % "cells" + "".join("%10d" % round(cell_count[k]) for k in KIND_NAMES)
                  + "%10d\n" % (len(cells) - macros))
    print("area_report: %.1f um2 at freeze, %d cells, %s" % (total, len(cells) - macros, out_path))


if __name__ == "__main__":
    main()
