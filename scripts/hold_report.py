#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_report.py : repair buffers by the pin they end at
# ----------------------------------------------------------------------------
"""Usage: hold_report.py [--power INSTANCES_TSV] DEF OUT LEF...

Counts the cells that hold repair and setup rebuffering put into a layout
of any stage, each by the class of endpoint that its chain of buffers ends
at, the hold cells at SRAM pins by macro unit and pin, and those at flop D
pins by the unit and register of those flops. With a power table of each
instance of the same layout, it adds their power.
"""

import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lefs  # noqa: E402

# Cells by origin
# Hold repair names its cells hold<N>. It also resizes cells of other
# repairs to a delay cell, so any HB cell counts with them, except the
# delay cells of the lane clocks, which are placed by name.
HOLD_NAME = re.compile(r"^hold\d+$")
REBUFFER_NAME = re.compile(r"^rebuffer\d+$")
DELAY_MASTER = re.compile(r"^HB\d")
PLACED_BY_NAME = re.compile(r"^lane\d+_")

# A chain runs on through every cell without a clock pin, buffers and
# logic alike, to the registers, macros and ports that it ends at. A hold
# cell in front of a gate therefore counts at the endpoints behind it.
CLOCK_PIN = "CLK"

KINDS = ["flop D", "scan SI", "SRAM pin", "port", "other", "several classes"]


def register_of(flop):
    """Register of a flop instance, without its bit and flop suffix."""
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$_DFF.*$", "", flop.replace("\\", "")))


def read_power(path):
    """Total power in W of each instance, from the sign-off's table."""
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
    return power


def group_of(name, master):
    if HOLD_NAME.match(name):
        return "hold"
    if DELAY_MASTER.match(master) and not PLACED_BY_NAME.match(name):
        return "hold"
    if REBUFFER_NAME.match(name):
        return "rebuffer"
    return None


def main():
    arguments = sys.argv[1:]
    power = None
    if arguments[:1] == ["--power"]:
        if len(arguments) < 2:
            sys.exit(__doc__.strip())
        power_path = arguments[1]
        power = read_power(power_path)
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit(__doc__.strip())
    def_path, out_path, lefs = arguments[0], arguments[1], arguments[2:]
    masters, _ = read_lefs(lefs)
    layout = read_def(def_path)
    components = layout["components"]

    missing = sorted({c["master"] for c in components.values()} - set(masters))
    if missing:
        sys.exit("hold_report: no LEF for %s" % ", ".join(missing[:5]))

    # Loads and outputs by net
    loads = defaultdict(list)
    output_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port = pin.replace("\\", "")
                if layout["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", port))
                continue
            info = masters[components[instance]["master"]]["pins"].get(pin, {})
            if info.get("use", "SIGNAL") != "SIGNAL":
                continue
            if info.get("direction") == "OUTPUT":
                output_net[instance] = net
            elif info.get("direction") == "INPUT":
                loads[net].append((instance, pin))

    def passes(instance):
        master = masters[components[instance]["master"]]
        return master["class"].startswith("CORE") and CLOCK_PIN not in master["pins"]

    # Pins of the class other are told apart in a line of their own
    def kind_of(instance, pin):
        if instance == "PIN":
            return "port"
        master_name = components[instance]["master"]
        master = masters[master_name]
        if master["class"].startswith("BLOCK"):
            return "SRAM pin"
        if {"CLK", "D"} <= set(master["pins"]):
            return {"SI": "scan SI", "D": "flop D"}.get(pin, "other:flop " + pin)
        if master_name.startswith("ICG"):
            return "other:clock gate " + pin
        return "other:logic"

    # End pins of each cell, found once a cell and shared along a chain
    ends = {}

    def end_pins(instance):
        if instance in ends:
            return ends[instance]
        ends[instance] = set()
        found = set()
        for load, pin in loads.get(output_net.get(instance), []):
            if load != "PIN" and passes(load):
                found |= end_pins(load)
            else:
                found.add(kind_of(load, pin))
        ends[instance] = found
        return found

    # Flops whose D pins a chain ends at
    flops = {}

    def end_flops(instance):
        if instance in flops:
            return flops[instance]
        flops[instance] = set()
        found = set()
        for load, pin in loads.get(output_net.get(instance), []):
            if load != "PIN" and passes(load):
                found |= end_flops(load)
            elif kind_of(load, pin) == "flop D":
                found.add(load)
        flops[instance] = found
        return found

    # SRAM pins that a chain ends at, by the unit of the macro and the pin
    # without its bit
    macro_pins = {}

    def end_macro_pins(instance):
        if instance in macro_pins:
            return macro_pins[instance]
        macro_pins[instance] = set()
        found = set()
        for load, pin in loads.get(output_net.get(instance), []):
            if load != "PIN" and passes(load):
                found |= end_macro_pins(load)
            elif kind_of(load, pin) == "SRAM pin":
                found.add((load.split(".")[0], re.sub(r"\[\d+\]$", "", pin)))
        macro_pins[instance] = found
        return found

    def kind_name(found):
        if not found:
            return "other"
        names = {detail.split(":")[0] for detail in found}
        return names.pop() if len(names) == 1 else "several classes"

    sys.setrecursionlimit(100000)
    others = {"hold": Counter(), "rebuffer": Counter()}
    mixes = {"hold": Counter(), "rebuffer": Counter()}
    counts = {"hold": Counter(), "rebuffer": Counter()}
    chains = {"hold": Counter(), "rebuffer": Counter()}
    areas = {"hold": Counter(), "rebuffer": Counter()}
    masters_used = {"hold": Counter(), "rebuffer": Counter()}
    by_unit = defaultdict(lambda: [0, 0.0, 0.0])
    by_macro_pin = defaultdict(lambda: [0, 0.0, 0.0])
    by_register = defaultdict(lambda: [0, 0.0, 0.0])
    powers = {"hold": Counter(), "rebuffer": Counter()}
    for instance, component in components.items():
        group = group_of(instance, component["master"])
        if group is None:
            continue
        found = end_pins(instance)
        kind = kind_name(found)
        for detail in found:
            if detail.startswith("other:"):
                others[group][detail[6:]] += 1
        if len(found) > 1:
            mixes[group]["+".join(sorted(kind_name({detail}) for detail in found))] += 1
        width, height = masters[component["master"]]["size"]
        counts[group][kind] += 1
        areas[group][kind] += width * height
        masters_used[group][re.sub(r"_ASAP7.*$", "", component["master"])] += 1

        # Power of the same instance, which must be the same cell
        watts = 0.0
        if power is not None:
            cell, watts = power.get(instance.replace("\\", ""), (None, 0.0))
            if cell != component["master"]:
                sys.exit("hold_report: FAIL %s is %s in the layout and %s in %s"
                         % (instance, component["master"], cell, power_path))
            powers[group][kind] += watts

        # Hold cells at SRAM pins by unit and pin
        if group == "hold" and kind == "SRAM pin":
            ends_here = end_macro_pins(instance)
            key = ends_here.pop() if len(ends_here) == 1 else ("several", "several")
            by_macro_pin[key][0] += 1
            by_macro_pin[key][1] += width * height
            by_macro_pin[key][2] += watts

        # Hold cells at flop D pins by unit and register
        if group == "hold" and kind == "flop D":
            registers = {register_of(flop) for flop in end_flops(instance)}
            units = {register.split(".")[0] for register in registers}
            for table, key in ((by_unit, units.pop() if len(units) == 1 else "several units"),
                               (by_register, registers.pop() if len(registers) == 1 else "several registers")):
                table[key][0] += 1
                table[key][1] += width * height
                table[key][2] += watts

    # Chain heads
    driver = {}
    for instance, net in output_net.items():
        driver[net] = instance
    input_net = {}
    for net, connections in loads.items():
        for instance, pin in connections:
            if instance != "PIN" and pin == "A":
                input_net[instance] = net
    for instance, component in components.items():
        group = group_of(instance, component["master"])
        if group is None:
            continue
        upstream = driver.get(input_net.get(instance))
        if upstream is not None and group_of(upstream, components[upstream]["master"]) == group:
            continue
        kind = kind_name(ends[instance])
        chains[group][kind] += 1

    titles = {
        "hold": "Hold cells (hold<N>, and other cells resized to a delay cell)",
        "rebuffer": "Setup rebuffering cells (rebuffer<N>)",
    }
    lines = ["hold_report: %s" % def_path]
    if power is not None:
        lines.append("hold_report: power in uW from %s" % power_path)
    lines.append("")
    power_title = " %9s" % "power_uW" if power is not None else ""

    def power_column(watts):
        return " %9.1f" % (watts * 1e6) if power is not None else ""

    for group in ("hold", "rebuffer"):
        total = sum(counts[group].values())
        lines.append(titles[group] + " by endpoint class")
        lines.append("%-16s %7s %7s %10s%s %7s"
                     % ("endpoint class", "cells", "chains", "area_um2", power_title, "share"))
        for kind in KINDS:
            lines.append("%-16s %7d %7d %10.1f%s %6.1f%%"
                         % (kind, counts[group][kind], chains[group][kind], areas[group][kind],
                            power_column(powers[group][kind]),
                            100.0 * counts[group][kind] / total if total else 0.0))
        lines.append("%-16s %7d %7d %10.1f%s %6.1f%%"
                     % ("total", total, sum(chains[group].values()),
                        sum(areas[group].values()), power_column(sum(powers[group].values())),
                        100.0 if total else 0.0))
        lines.append("other ends: " + ", ".join("%s %d" % item for item in others[group].most_common()))
        lines.append("several classes: " + ", ".join("%s %d" % item for item in mixes[group].most_common(8)))
        lines.append("masters: " + ", ".join("%s %d" % item for item in masters_used[group].most_common()))
        lines.append("")

    # SRAM pin table by unit and pin
    lines.append("Hold cells at SRAM pins by unit and pin")
    lines.append("%-16s %-10s %7s %10s%s" % ("unit", "pin", "cells", "area_um2", power_title))
    for (unit, pin), (cells, area, watts) in sorted(by_macro_pin.items()):
        lines.append("%-16s %-10s %7d %10.2f%s" % (unit, pin, cells, area, power_column(watts)))
    lines.append("")

    # Flop D tables by unit and by register
    for title, table in (("unit", by_unit), ("register", by_register)):
        rows = sorted(table.items(), key=lambda item: (-item[1][0], item[0]))
        lines.append("Hold cells at flop D pins by %s" % title)
        lines.append("%-36s %7s %10s%s" % (title, "cells", "area_um2", power_title))
        for key, (cells, area, watts) in rows:
            lines.append("%-36s %7d %10.2f%s" % (key, cells, area, power_column(watts)))
        lines.append("")

    for group in ("hold", "rebuffer"):
        for kind in KINDS:
            lines.append("%s_%s %d" % (group, kind.replace(" ", "_"), counts[group][kind]))
    text = "\n".join(lines) + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
