#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decap_capacitance.py : supply capacitance of the kit's decap cells
# ----------------------------------------------------------------------------
"""Each decap cell is simulated alone from the kit's extracted netlist, with
the BSIM-CMG models, as a small-signal load on its supply. The capacitance
is the imaginary part of the supply current, C = -Im(I) / (2 pi f V), with an
AC amplitude of 1 V.
"""
import argparse
import math
import os
import re
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

NETLIST = os.path.join(PDK_ROOT, "asap7/netlist/asap7sc7p5t_28_%s.sp")
LEF = os.path.join(FLOW_HOME, "platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef")
OSDI = os.path.join(PDK_ROOT, "asap7/models/osdi/bsimcmg.osdi")
MODELS = os.path.join(PDK_ROOT, "asap7/models/ngspice/7nm_%s.pm")

FLAVOURS = ("L", "R")
SIZES = ("x1", "x2", "x2b", "x4", "x6", "x10")

# corner    models  supply (V)
CORNERS = {
    "tt":  ("TT", 0.70),
    "ss":  ("SS", 0.63),
    "ff":  ("FF", 0.77),
}
TEMPERATURE = 25
FREQUENCIES = (1e6, 1e7, 1e8, 1e9)
REPORTED_FREQUENCY = 1e9

# limits of the checks
FREQUENCY_SPREAD = 0.01
RAIL_TOLERANCE = 0.05
FIN_CAPACITANCE_FF = (0.03, 0.2)
SIMULATION_TIMEOUT_S = 120


def fail(message):
    sys.exit("decap_capacitance: " + message)


# ----------------------------------------------------------------------------
# kit views
# ----------------------------------------------------------------------------
def read_subcircuits(path):
    """Subcircuit bodies by upper-case name, continuation lines joined."""
    if not os.path.isfile(path):
        fail("no netlist %s" % path)
    statements = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("+") and statements:
            statements[-1] += " " + line[1:]
        else:
            statements.append(line)

    subcircuits = {}
    body = None
    for statement in statements:
        words = statement.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            name = words[1].upper()
            body = [statement]
            subcircuits[name] = body
        elif body is not None:
            body.append(statement)
            if keyword == ".ends":
                body = None
    return subcircuits


def read_widths(path):
    if not os.path.isfile(path):
        fail("no LEF %s" % path)
    text = open(path).read()
    pattern = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
    widths = {}
    for match in pattern.finditer(text):
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2), re.M)
        if size:
            widths[match.group(1)] = float(size.group(1))
    return widths


def cell_netlist(cell, subcircuits, with_parasitics):
    """The cell and the subcircuits it calls, ready for ngspice with OSDI.

    BSIM-CMG runs as an OSDI device, whose instance names must start with N,
    and which takes no W. The extractor's $ annotations are dropped.
    """
    order = []
    pending = [cell.upper()]
    while pending:
        name = pending.pop()
        if name in order:
            continue
        if name not in subcircuits:
            fail("%s calls %s, which the netlist lacks" % (cell, name))
        order.append(name)
        for statement in subcircuits[name]:
            words = statement.split()
            if words[0][0] in "Xx":
                pending.append([w for w in words if "=" not in w and not w.startswith("$")][-1].upper())

    lines = []
    fins = 0
    for name in reversed(order):
        for statement in subcircuits[name]:
            words = [w for w in statement.split() if not w.startswith("$")]
            letter = words[0][0].upper()
            if letter == "C" and not with_parasitics:
                continue
            if letter == "M":
                words = ["N" + words[0]] + [w for w in words[1:] if not re.match(r"[Ww]=", w)]
                fins += sum(int(float(w.split("=")[1])) for w in words if w.lower().startswith("nfin="))
            lines.append(" ".join(words))
        lines.append("")
    return "\n".join(lines), fins


def supply_pins(cell, subcircuits):
    pins = [p.upper() for p in subcircuits[cell.upper()][0].split()[2:]]
    if sorted(pins) != ["VDD", "VSS"]:
        fail("%s has pins %s, not VDD and VSS" % (cell, " ".join(pins)))
    return pins


# ----------------------------------------------------------------------------
# simulation
# ----------------------------------------------------------------------------
def write_deck(folder, cell, tag, pins, corner, netlist):
    models, supply = CORNERS[corner]
    nodes = " ".join("vdd" if pin == "VDD" else "0" for pin in pins)
    echoes = "\n".join('let point_f = f[%d]\nlet point_c = c[%d]\necho "cap $&point_f $&point_c"' % (i, i)
                        for i in range(len(FREQUENCIES)))
    deck = """{cell} supply capacitance at {corner}
.include {models}
.include {cell_file}
.temp {temperature}

X1 {nodes} {cell}
VDD vdd 0 DC {supply} AC 1

.control
op
print all
echo "leakage $&i(vdd)"
ac dec 1 {start:g} {stop:g}
let f = real(frequency)
let c = -imag(i(vdd)) / (2 * pi * f)
{echoes}
.endc
.end
"""
    cell_file = "%s_%s.cir" % (cell, tag)
    with open(os.path.join(folder, cell_file), "w") as out:
        out.write(netlist)
    path = os.path.join(folder, "%s_%s.sp" % (cell, tag))
    with open(path, "w") as out:
        out.write(deck.format(cell=cell, corner=corner, models=MODELS % models,
                              cell_file=cell_file, temperature=TEMPERATURE, nodes=nodes,
                              supply=supply, start=FREQUENCIES[0], stop=FREQUENCIES[-1],
                              echoes=echoes))
    return path


def simulate(folder, deck, supply):
    log = deck[:-3] + ".log"
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder,
                                env=environment, capture_output=True, text=True,
                                timeout=SIMULATION_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail("ngspice did not run on %s: %s" % (deck, error))
    with open(log, "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("ngspice exit %d on %s, see %s" % (result.returncode, deck, log))
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"\s*(Error|Fatal)", line, re.I)]
    if errors:
        fail("ngspice error on %s: %s" % (deck, errors[0].strip()))

    voltages = {}
    leakage = None
    capacitances = []
    for line in result.stdout.splitlines():
        words = line.split()
        try:
            if len(words) == 3 and words[1] == "=" and "#" not in words[0]:
                voltages[words[0]] = float(words[2])
            elif len(words) == 2 and words[0] == "leakage":
                leakage = -float(words[1])
            elif len(words) == 3 and words[0] == "cap":
                capacitances.append((float(words[1]), float(words[2])))
        except ValueError:
            fail("unparsed line '%s' in %s" % (line.strip(), log))

    # results present and sane
    if leakage is None or len(capacitances) != len(FREQUENCIES) or not voltages:
        fail("incomplete ngspice output for %s, see %s" % (deck, log))
    for frequency, capacitance in capacitances:
        if not (math.isfinite(capacitance) and capacitance > 0):
            fail("capacitance %r at %g Hz in %s" % (capacitance, frequency, deck))
    values = [c for _, c in capacitances]
    if (max(values) - min(values)) > FREQUENCY_SPREAD * min(values):
        fail("capacitance depends on frequency in %s: %s"
             % (deck, ", ".join("%.4g" % v for v in values)))

    # The tie-off loops must latch, or the gates sit at mid-rail and the figure is low.
    for node, voltage in voltages.items():
        if min(abs(voltage), abs(voltage - supply)) > RAIL_TOLERANCE * supply:
            fail("node %s at %.3f V, not at a rail, in %s" % (node, voltage, deck))

    reported = [c for f, c in capacitances if math.isclose(f, REPORTED_FREQUENCY, rel_tol=1e-6)]
    if not reported:
        fail("no point at %g Hz in %s" % (REPORTED_FREQUENCY, deck))
    return reported[0] * 1e15, leakage


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder for decks and logs")
    parser.add_argument("--cells", nargs="+",
                        default=["DECAP%s_ASAP7_75t_%s" % (size, flavour)
                                 for flavour in FLAVOURS for size in SIZES])
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "flow/decap_cells.txt"))
    args = parser.parse_args()
    start = time.time()

    if not os.path.isfile(OSDI):
        fail("no BSIM-CMG model %s" % OSDI)
    for models, _ in CORNERS.values():
        if not os.path.isfile(MODELS % models):
            fail("no model card %s" % (MODELS % models))

    folder = os.path.abspath(args.build)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, ".spiceinit"), "w") as out:
        out.write("osdi %s\n" % OSDI)

    # kit views by flavour
    netlists = {}
    widths = {}
    for cell in args.cells:
        flavour = cell.rsplit("_", 1)[-1]
        if flavour not in FLAVOURS:
            fail("%s is not an L or R cell" % cell)
        if flavour not in netlists:
            netlists[flavour] = read_subcircuits(NETLIST % flavour)
            widths[flavour] = read_widths(LEF % flavour)
        if cell.upper() not in netlists[flavour]:
            fail("%s is not in %s" % (cell, NETLIST % flavour))
        if cell not in widths[flavour]:
            fail("%s is not in %s" % (cell, LEF % flavour))

    # simulation by cell and corner
    rows = []
    for cell in args.cells:
        flavour = cell.rsplit("_", 1)[-1]
        subcircuits = netlists[flavour]
        pins = supply_pins(cell, subcircuits)
        netlist, fins = cell_netlist(cell, subcircuits, True)
        if fins == 0:
            fail("%s has no fins" % cell)

        results = {}
        for corner in CORNERS:
            deck = write_deck(folder, cell, corner, pins, corner, netlist)
            results[corner] = simulate(folder, deck, CORNERS[corner][1])

        # devices alone, to split off the extracted wiring
        devices, _ = cell_netlist(cell, subcircuits, False)
        deck = write_deck(folder, cell, "tt_devices", pins, "tt", devices)
        device_capacitance, _ = simulate(folder, deck, CORNERS["tt"][1])

        per_fin = results["tt"][0] / fins
        if not FIN_CAPACITANCE_FF[0] <= per_fin <= FIN_CAPACITANCE_FF[1]:
            fail("%s gives %.3f fF per fin, outside %g to %g fF"
                 % (cell, per_fin, FIN_CAPACITANCE_FF[0], FIN_CAPACITANCE_FF[1]))
        width = widths[flavour][cell]
        rows.append((cell, width, fins, results, device_capacitance, per_fin))

    # full table in the build folder
    with open(os.path.join(folder, "decap_corners.txt"), "w") as out:
        out.write("# %-20s %8s %5s %8s %8s %8s %8s %8s %10s\n"
                  % ("master", "width_um", "fins", "tt_fF", "ss_fF", "ff_fF",
                     "dev_fF", "fin_fF", "leak_tt_nA"))
        for cell, width, fins, results, device_capacitance, per_fin in rows:
            out.write("  %-20s %8.3f %5d %8.4f %8.4f %8.4f %8.4f %8.4f %10.4f\n"
                      % (cell, width, fins, results["tt"][0], results["ss"][0], results["ff"][0],
                         device_capacitance, per_fin, results["tt"][1] * 1e9))

    # table for the layout flow
    with open(args.output, "w") as out:
        out.write("# Generated by scripts/decap_capacitance.py, TT 0.7 V %d C at %g GHz\n"
                  % (TEMPERATURE, REPORTED_FREQUENCY / 1e9))
        out.write("# %-20s %8s %8s %10s\n" % ("master", "width_um", "cap_fF", "fF_per_um"))
        for cell, width, _, results, _, _ in rows:
            out.write("  %-20s %8.3f %8.4f %10.4f\n"
                      % (cell, width, results["tt"][0], results["tt"][0] / width))

    print(open(os.path.join(folder, "decap_corners.txt")).read(), end="")
    print("decap_capacitance: %d cells, %d simulations in %.1f s, table in %s"
          % (len(rows), len(rows) * (len(CORNERS) + 1), time.time() - start, args.output))


if __name__ == "__main__":
    main()
