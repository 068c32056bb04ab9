#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_report.py : cell count, area and threshold voltage share
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys

SLVT_LIMIT = 0.32
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor"}


def fail(message):
    print("cell_report: FAIL (%s)" % message)
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


# ----------------------------------------------------------------------------
# LEF masters
# ----------------------------------------------------------------------------
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        properties = False
        for line in read_text(path).splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["PROPERTYDEFINITIONS"]:
                properties = True
            elif fields[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif fields[:1] == ["MACRO"] and len(fields) > 1:
                name = fields[1]
                masters[name] = {"class": "", "area": None}
            elif name and fields[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(fields[1:])
            elif name and fields[:1] == ["SIZE"] and len(fields) >= 4:
                masters[name]["area"] = float(fields[1]) * float(fields[3])
            elif name and fields[:2] == ["END", name]:
                name = None
    for name, master in masters.items():
        if master["area"] is None:
            fail("LEF master %s has no SIZE" % name)
    return masters


# ----------------------------------------------------------------------------
# Instances by master
# ----------------------------------------------------------------------------
def def_instances(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section")
    instances = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail("unread component statement: %s" % " ".join(fields[:4]))
        instances.append(fields[2])
    if len(instances) != int(section.group(1)):
        fail("COMPONENTS declares %s, %d read" % (section.group(1), len(instances)))
    return instances


def netlist_instances(text, masters):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        fail("%d modules in the netlist, one flat module expected" % len(modules))
    instances = []
    for statement in text.split(";"):
        fields = statement.split()
        if not fields or fields[0] in KEYWORDS:
            continue
        if fields[0] not in masters:
            fail("unread netlist statement: %s" % " ".join(fields[:3]))
        instances.append(fields[0])
    return instances


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("lefs", nargs="+", help="LEF files of every master")
    args = parser.parse_args()

    masters = read_masters(args.lefs)
    text = read_text(args.layout)
    if re.search(r"^DESIGN\s", text, re.M):
        instances = def_instances(text)
    else:
        instances = netlist_instances(text, masters)
    if not instances:
        fail("no instances in %s" % args.layout)

    groups = {"macro": [0, 0.0], "physical": [0, 0.0], "LVT": [0, 0.0], "RVT": [0, 0.0],
              "SLVT": [0, 0.0]}
    for name in instances:
        master = masters.get(name)
        if master is None:
            fail("master %s is in no LEF" % name)
        if master["class"].startswith("BLOCK"):
            group = "macro"
        elif master["class"] in PHYSICAL_CLASSES:
            group = "physical"
        else:
            match = VT_SUFFIX.search(name)
            if not match:
                fail("no threshold voltage in the name of %s" % name)
            group = VT_NAMES[match.group(1)]
        groups[group][0] += 1
        groups[group][1] += master["area"]

    cells = sum(groups[vt][0] for vt in VT_NAMES.values())
    area = sum(groups[vt][1] for vt in VT_NAMES.values())
    if not cells:
        fail("no standard cells in %s" % args.layout)

    print("cell_report: %s, %d instances" % (args.layout, len(instances)))
    print("cell_report: %-15s %7s %11s %8s %8s" % ("group", "cells", "area_um2", "cells%", "area%"))
    for group in ("LVT", "RVT", "SLVT"):
        count, group_area = groups[group]
        print("cell_report: %-15s %7d %11.1f %7.2f%% %7.2f%%"
              % (group, count, group_area, 100.0 * count / cells, 100.0 * group_area / area))
    print("cell_report: %-15s %7d %11.1f" % ("standard cells", cells, area))
    print("cell_report: %-15s %7d %11.1f  (taps, fill and decaps, not counted)"
          % ("physical only", groups["physical"][0], groups["physical"][1]))
    print("cell_report: %-15s %7d %11.1f" % ("macros", groups["macro"][0], groups["macro"][1]))

    share = groups["SLVT"][0] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print("cell_report: slvt_share %.4f of standard cells, limit %.2f  %s"
          % (share, SLVT_LIMIT, verdict))
    print("cell_report: %s" % verdict)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
