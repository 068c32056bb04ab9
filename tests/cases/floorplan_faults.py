#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_faults.py : planted floorplan faults for check_floorplan.py
# ----------------------------------------------------------------------------
import argparse
import importlib.util
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECKER = os.path.join(HERE, "..", "..", "scripts", "check_floorplan.py")

spec = importlib.util.spec_from_file_location("check_floorplan", CHECKER)
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

# ----------------------------------------------------------------------------
# Faults, each on a copy of the good DEF
# ----------------------------------------------------------------------------
def stretch_outline(text, layout, masters, settings):
    # the die grows 5% to the east, so it is no longer 3:2
    points = layout["die_points"]
    east = max(p[0] for p in points)
    wider = round(east * 1.05)
    die = re.search(r"DIEAREA[^;]*;", text).group(0)
    return text.replace(die, die.replace("( %d " % east, "( %d " % wider))

def cell_in_halo(text, layout, masters, settings):
    # a buffer moves to half the side halo east of a capture macro, inside
    # the halo
    name, macro = next((n, c) for n, c in layout["components"].items()
                       if c["master"] == settings["MACRO_MASTER"])
    box = floorplan.placed_box(layout, masters, macro)
    cell = next(n for n, c in layout["components"].items()
                if c["master"].startswith("BUF") and c["place"])
    statement = re.compile(r"(- %s \S+ [^;]*?\+ PLACED \( )-?\d+ -?\d+( \))" % re.escape(cell))
    x = box[2] + round(float(settings["MACRO_HALO_X"]) * layout["dbu"] / 2)
    return statement.sub(r"\g<1>%d %d\g<2>" % (x, box[1]), text, count=1)

def pin_on_wrong_side(text, layout, masters, settings):
    # in_data[0] moves from the west edge to the east edge
    east = max(p[0] for p in layout["die_points"])
    statement = re.compile(r"(- in_data\[0\] \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+( -?\d+ \))")
    return statement.sub(r"\g<1>%d\g<2>" % east, text, count=1)

def macro_turned(text, layout, masters, settings):
    # the first capture macro facing east is turned to face west
    statement = re.compile(r"(- \S*u_capture\S* %s \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )FN"
                           % re.escape(settings["MACRO_MASTER"]))
    return statement.sub(r"\g<1>N", text, count=1)

def chain_cut(text, layout, masters, settings):
    # scan_in[5] loses its connection to the head of chain 5
    statement = re.compile(r"(- (\S+) \( PIN %s\[5\] \))[^;+]*" % re.escape(settings["SCAN_IN_PORT"]))
    return statement.sub(r"\g<1> ", text, count=1)

def wire_on_m8(text, layout, masters, settings):
    # one signal net gets a wire on M8, a supply layer
    net = next(iter(layout["nets"]))
    statement = re.compile(r"(\n\s*- %s \([^;]*?)( ;)" % re.escape(net))
    return statement.sub(r"\g<1> + ROUTED M8 ( 1000 1000 ) ( 2000 1000 )\g<2>", text, count=1)

def spare_untied(text, layout, masters, settings):
    # the first spare input on a tie net is cut off it and left floating
    for net, connections in layout["nets"].items():
        if not floorplan.SPARE_NAME.match(net):
            continue
        for instance, pin in connections:
            if not layout["components"][instance]["master"].startswith("TIE"):
                load = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))
                return load.sub("", text, count=1)
    return text

FAULTS = [
    ("outline", stretch_outline),
    ("keepouts", cell_in_halo),
    ("pin_sides", pin_on_wrong_side),
    ("macro_rows", macro_turned),
    ("scan_chains", chain_cut),
    ("layers", wire_on_m8),
    ("spares", spare_untied),
]

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Plant each fault in a copy of a good placed DEF and "
                                                 "see check_floorplan.py fail on each.")
    parser.add_argument("def_file", help="a placed DEF that passes check_floorplan.py")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--out", default="build/sdc/faults")
    parser.add_argument("--chains", metavar="DEF",
                        help="a DEF whose scan chains pass, where the chains are stitched after the "
                             "clock tree; the chain fault is planted there")
    arguments = parser.parse_args()

    settings = floorplan.read_settings(arguments.config)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split()
    masters, _ = floorplan.read_lefs(lefs)
    layout = floorplan.read_def(arguments.def_file)
    with open(arguments.def_file) as handle:
        text = handle.read()
    os.makedirs(arguments.out, exist_ok=True)

    # Each case: name, placed DEF, settings, chain DEF, and whether the fault took
    cases = []
    for name, fault in FAULTS:
        if name == "scan_chains" and arguments.chains:
            continue
        bad = fault(text, layout, masters, settings)
        cases.append((name, bad, arguments.config, arguments.chains, bad != text))
    if arguments.chains:
        with open(arguments.chains) as handle:
            chained = handle.read()
        cut = chain_cut(chained, None, masters, settings)
        path = os.path.join(arguments.out, "scan_chains_routed.def")
        with open(path, "w") as handle:
            handle.write(cut)
        cases.append(("scan_chains", text, arguments.config, path, cut != chained))

    # the start utilization is a setting, so its fault is a copy of the settings
    config = os.path.join(arguments.out, "utilization.mk")
    with open(config, "w") as handle:
        handle.write("include %s\nCORE_UTILIZATION = 72\n" % arguments.config)
    cases.append(("utilization", text, config, arguments.chains, True))

    caught = 0
    for name, bad, config, chains, planted in cases:
        path = os.path.join(arguments.out, "%s.def" % name)
        with open(path, "w") as handle:
            handle.write(bad)
        command = [sys.executable, CHECKER, path, "--config", config]
        if chains:
            command += ["--chains", chains]
        result = subprocess.run(command, capture_output=True, text=True)
        line = next((l for l in result.stdout.splitlines() if l.split()[1:2] == [name]), "")
        hit = planted and result.returncode != 0 and line.startswith("FAIL")
        caught += hit
        seen = line.split(None, 2)[2] if line.count(" ") >= 2 else result.stderr.strip()
        print("%-7s %-12s %s" % ("caught" if hit else "MISSED", name, seen))
    print("%d passed, %d failed" % (caught, len(cases) - caught))
    return 0 if caught == len(cases) else 1

if __name__ == "__main__":
    sys.exit(main())
