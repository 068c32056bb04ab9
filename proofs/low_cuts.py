#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# low_cuts.py : exactness of the cuts below each rounding point
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = os.path.join(HERE, "proof_cells.sv")
CARRY = os.path.join(HERE, "low_cuts_rotator_carry.sv")

# FIR_TAPS is the sizing parameter, and the FIR is checked at every value of
# its range whatever dpd_top builds.
FIR_TAPS_RANGE = range(2, 7)

UNITS = ["fir", "mac", "magsq", "rotator"]

# Cells that read a bit without keeping it in the datapath
NOT_READERS = ("$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print",
               "$scopeinfo")


class CheckError(Exception):
    pass


def say(text):
    print("low_cuts: %s" % text, flush=True)


# ----------------------------------------------------------------------------
# Sources and the parameters that dpd_top builds
# ----------------------------------------------------------------------------
def sources(rtl):
    files = sorted(path for path in glob.glob(os.path.join(rtl, "*.sv"))
                   if os.path.basename(path) != "dpd_sram.sv")
    if not any(os.path.basename(path) == "dpd_top.sv" for path in files):
        raise CheckError("no dpd_top.sv in %s" % rtl)
    return [os.path.abspath(path) for path in files] + [CELLS]


def number(text):
    match = re.fullmatch(r"(?:\d+)?'[sS]?([bodhBODH])([0-9a-fA-F_]+)", text)
    if match:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(1).lower()]
        return int(match.group(2).replace("_", ""), base)
    if re.fullmatch(r"-?\d+", text):
        return int(text)
    raise CheckError("parameter value %s cannot be read" % text)


def built_instances(rtl, out):
    # The elaborated hierarchy is written as slang's syntax tree, whose
    # instances carry the values of their parameters.
    tree_file = os.path.join(out, "dpd_top_ast.json")
    try:
        with open(tree_file, "w") as stream:
            run = subprocess.run(["yosys", "-q", "-p", "read_slang %s --top dpd_top --dump-ast "
                                  "--ast-compilation-only" % " ".join(sources(rtl))],
                                 stdout=stream, stderr=subprocess.PIPE, text=True, cwd=out)
    except OSError as error:
        raise CheckError("synthesis cannot be run (%s)" % error)
    if run.returncode != 0:
        raise CheckError("elaboration of dpd_top failed: %s" % run.stderr.strip()[-400:])
    try:
        with open(tree_file) as stream:
            tree = json.load(stream)
    except ValueError as error:
        raise CheckError("the hierarchy of dpd_top in %s cannot be read (%s)" % (tree_file, error))
    os.remove(tree_file)

    instances = []
    pending = [(tree, "")]
    while pending:
        node, path = pending.pop()
        if isinstance(node, list):
            pending.extend((item, path) for item in node)
            continue
        if not isinstance(node, dict):
            continue
        if node.get("kind") == "Instance":
            body = node.get("body", {})
            path = "%s.%s" % (path, node.get("name")) if path else node.get("name")
            ports = {}
            local = {}
            for member in body.get("members", []):
                if member.get("kind") == "Parameter" and "value" in member:
                    (ports if member.get("isPort") else local)[member["name"]] = member["value"]
            instances.append({"path": path, "module": body.get("name"),
                              "ports": ports, "local": local})
        pending.extend((value, path) for value in node.values() if isinstance(value, (dict, list)))
    if not any(instance["module"] == "dpd_top" for instance in instances):
        raise CheckError("the elaborated hierarchy holds no dpd_top")
    return instances


def instances_of(instances, module):
    found = [instance for instance in instances if instance["module"] == module]
    if not found:
        raise CheckError("dpd_top holds no %s" % module)
    return found


# ----------------------------------------------------------------------------
# One unit through synthesis
# ----------------------------------------------------------------------------
def escape(name):
    return re.sub(r"([\[\]*?])", r"\\\1", name)


def run_yosys(folder, script):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "script.ys"), "w") as stream:
        stream.write(script)
    try:
        run = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-s", "script.ys"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=folder)
    except OSError as error:
        return -1, str(error)
    return run.returncode, run.stdout


def elaborate(job):
    # The netlist before folding tells which bits are read, the one after
    # which bits are constant.
    folder, top, files, parameters, wires = job
    overrides = " ".join("-G %s=%d" % item for item in sorted(parameters.items()))
    keep = " ".join("w:%s" % escape(wire) for wire in wires)
    script = "\n".join([
        "read_slang %s --top %s %s" % (" ".join(files), top, overrides),
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "setattr -set keep 1 %s" % keep,
        "opt_clean",
        "write_json structure.json",
        "techmap",
        "opt -full",
        "opt_clean",
        "write_json folded.json",
        ""])
    status, output = run_yosys(folder, script)
    if status != 0:
        return None, "synthesis of %s failed (exit %d, %s/yosys.log): %s" % (
            top, status, folder, output.strip()[-300:])
    try:
        with open(os.path.join(folder, "structure.json")) as stream:
            structure = json.load(stream)["modules"][top]
        with open(os.path.join(folder, "folded.json")) as stream:
            folded = json.load(stream)["modules"][top]
    except (ValueError, KeyError) as error:
        return None, "netlist of %s in %s cannot be read (%s)" % (top, folder, error)
    for name in ("structure.json", "folded.json"):
        os.remove(os.path.join(folder, name))
    return (structure, folded), None


def read_bits(module):
    read = set()
    for name, cell in module["cells"].items():
        if cell["type"].startswith(NOT_READERS):
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if port not in directions:
                raise CheckError("cell %s (%s) gives no direction of port %s" % (name, cell["type"], port))
            if directions[port] != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))
    return read


# ----------------------------------------------------------------------------
# Bound on the dropped bits of one rounded result
# ----------------------------------------------------------------------------
# The rows of a result are listed from the partial products down to its last
# carry-save pair, whose width W is the modulus of the sum. A row bit that no
# logic reads is dropped. It costs nothing where synthesis folds it to 0 or
# where it lies at or above W, and otherwise up to 2^column. The unit adds the
# last pair from its lowest read column, LOW, so every bit that it keeps lies
# at or above LOW, and the dropped bits together change no bit from LOW up
# when their bound is below 2^LOW. A dropped bit that a listed range claim
# names is left out of the bound.
class Row:
    def __init__(self, wire, rows, width, offset=0):
        self.wire = wire
        self.rows = rows
        self.width = width
        self.offset = offset


class Result:
    def __init__(self, label, rows, claims=(), constants=None, put_back=None):
        self.label = label
        self.rows = rows
        self.claims = set(claims)
        self.constants = constants or {}
        self.put_back = put_back


def wire_bits(module, wire, rows, width, which):
    if wire not in module["netnames"]:
        raise CheckError("wire %s is missing from the %s netlist" % (wire, which))
    bits = module["netnames"][wire]["bits"]
    if len(bits) != rows * width:
        raise CheckError("wire %s holds %d bits in the %s netlist, not %d rows of %d"
                         % (wire, len(bits), which, rows, width))
    return bits


def bound(netlists, read, result):
    structure, folded = netlists
    modulus = result.rows[-1].width
    total = 0
    above = 0
    costly = []
    claims = []
    constants = []
    back = []
    low = None
    for group in result.rows:
        before = wire_bits(structure, group.wire, group.rows, group.width, "structural")
        after = wire_bits(folded, group.wire, group.rows, group.width, "folded")
        for row in range(group.rows):
            for column in range(group.width):
                index = row * group.width + column
                bit = before[index]
                if not isinstance(bit, int):
                    if bit == "0":
                        continue
                    raise CheckError("%s[%d][%d] is the constant %s before folding, and whether "
                                     "it is kept cannot be told" % (group.wire, row, column, bit))
                if bit in read:
                    if group is result.rows[-1]:
                        low = column if low is None else min(low, column)
                    continue
                name = (group.wire, row, column)
                if result.put_back and name in result.put_back["bits"]:
                    back.append(name)
                elif name in result.constants:
                    # A bit put back as another value than its own counts whole
                    if after[index] == result.constants[name]:
                        constants.append(name)
                    else:
                        total += 1 << (column + group.offset)
                        costly.append(name)
                elif after[index] == "0":
                    if name in result.claims:
                        raise CheckError("range claim %s[%d][%d] is folded to 0, so the list is stale"
                                         % name)
                elif name in result.claims:
                    claims.append(name)
                elif column + group.offset >= modulus:
                    above += 1
                else:
                    total += 1 << (column + group.offset)
                    costly.append(name)

    if low is None:
        raise CheckError("%s: no bit of the last pair %s is read" % (result.label, result.rows[-1].wire))
    missing = sorted(result.claims - set(claims))
    if missing:
        raise CheckError("%s: range claim %s[%d][%d] is not a dropped bit" % ((result.label,) + missing[0]))
    missing = sorted(set(result.constants) - set(constants) - set(costly))
    if missing:
        raise CheckError("%s: %s[%d][%d], put back as a constant, is not a dropped bit"
                         % ((result.label,) + missing[0]))
    if result.put_back:
        absent = sorted(set(result.put_back["bits"]) - set(back))
        if absent:
            raise CheckError("%s: %s[%d][%d] is kept, so the carry put back would count twice"
                             % ((result.label,) + absent[0]))
        total += result.put_back["cost"]
    return low, total, costly, claims, constants, above


def judge(label, netlists, read, result):
    low, total, costly, claims, constants, above = bound(netlists, read, result)
    exact = total < (1 << low)
    notes = []
    if claims:
        notes.append("%d range claim%s apart" % (len(claims), "" if len(claims) == 1 else "s"))
    if above:
        notes.append("%d beyond the %d-bit sum" % (above, result.rows[-1].width))
    if constants:
        notes.append("%d put back as %s constant" % (len(constants), "its" if len(constants) == 1 else "their"))
    if result.put_back:
        notes.append(result.put_back["note"])
    if exact:
        line = "%-44s kept from column %d, dropped at most %d < %d, exact%s" % (
            label, low, total, 1 << low, " (%s)" % ", ".join(notes) if notes else "")
    else:
        listed = " ".join("%s[%d][%d]" % name for name in costly[:16])
        line = "%-44s kept from column %d, dropped up to %d >= %d, NOT EXACT: %s" % (
            label, low, total, 1 << low, listed)
    return exact, [line]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def fir_results(taps, instance):
    product = parameter(instance, "PRODUCT_WIDTH")
    total = parameter(instance, "SUM_WIDTH")
    results = []
    for side in "iq":
        rows = []
        claims = []
        for k in range(taps):
            rows += [Row("g_product[%d].shared_four" % k, 4, product),
                     Row("g_product[%d].term_%s_three" % (k, side), 3, product)]
            # The top bit of the third shared row is dropped on the product's
            # range, which a bound on the low columns cannot show.
            claims.append(("g_product[%d].shared_four" % k, 2, product - 1))
        rows += [Row("shared_reduced", 3 * taps, product),
                 Row("term_%s_reduced" % side, 2 * taps, product),
                 Row("tree_%s_three" % side, 3, total),
                 Row("tree_%s_pair" % side, 2, total)]
        results.append(Result("y_%s" % side.upper(), rows, claims))
    return results


def fir_mid(label, netlists):
    # The constant columns of the mid registers are put back as constants,
    # which must be the tree's own.
    folded = netlists[1]
    ok = True
    lines = []
    for side in "iq":
        tree = folded["netnames"].get("tree_%s_mid" % side)
        mid = folded["netnames"].get("mid_%s" % side)
        if tree is None or mid is None:
            raise CheckError("%s: tree_%s_mid or mid_%s is missing from the folded netlist"
                             % (label, side, side))
        if len(tree["bits"]) != len(mid["bits"]):
            raise CheckError("%s: tree_%s_mid and mid_%s differ in width" % (label, side, side))
        constant = [n for n, bit in enumerate(mid["bits"]) if bit in ("0", "1")]
        wrong = [n for n in constant if tree["bits"][n] != mid["bits"][n]]
        ok &= not wrong
        lines.append("%-44s %d constant columns put back, %s" % (
            "%s, mid_%s" % (label, side.upper()), len(constant),
            "each the tree's own" if not wrong else "NOT the tree's at bits %s" % wrong[:8]))
    return ok, lines


def mac_results(instance):
    array = parameter(instance, "ARRAY_WIDTH")
    high = parameter(instance, "HIGH_WIDTH")
    total = parameter(instance, "SUM_WIDTH")
    rows = [Row("low_rows", 3, array), Row("high_rows", 3, array, 9), Row("low_pair", 2, array),
            Row("high_pair", 2, high, 9), Row("reduced", 2, total)]
    return [Result("result", rows)]


def magsq_results(instance):
    rows = []
    for side in "iq":
        rows += [Row("square_%s_sum" % side, 1, 32), Row("square_%s_carry" % side, 1, 32)]
    rows.append(Row("reduced", 2, 31))
    return [Result("u", rows)]


def rotator_results(instance):
    results = []
    for side in "iq":
        rows = [Row("scale_%s_four" % side, 4, 34), Row("scale_%s_pair" % side, 2, 34),
                Row("scale_%s_reduced" % side, 2, 34)]
        # Bit 33 of the sum row is put back as 1
        results.append(Result("scaled %s" % side.upper(), rows,
                              constants={("scale_%s_reduced" % side, 0, 33): "1"}))
    for side in "iq":
        rows = [Row("rotate_%s_six" % side, 6, 36), Row("rotate_%s_reduced" % side, 4, 36),
                Row("rotate_%s_pair" % side, 2, 36)]
        put_back = None
        if side == "q":
            # Q drops column 0 of its rows 0 and 2 and takes their carry from
            # I's second reduced row, which the proof below shows equal. Only
            # the parity of the two bits is lost.
            put_back = {"bits": {("rotate_q_six", 0, 0), ("rotate_q_six", 2, 0)}, "cost": 1,
                        "note": "rows 0 and 2 at column 0 cost their parity"}
        results.append(Result("rotated %s" % side.upper(), rows, put_back=put_back))
    return results


def rotator_carry(out, files, false_claim):
    folder = os.path.join(out, "rotator_carry")
    define = " -D LOW_CUTS_FALSE_CLAIM" if false_claim else ""
    expected = 1 if false_claim else 2
    script = "\n".join([
        "read_slang %s %s --top dpd_rotator%s" % (" ".join(files), CARRY, define),
        "hierarchy -top dpd_rotator",
        "proc",
        "flatten",
        "chformal -lower",
        "sat -seq 1 -prove-asserts -show-ports",
        ""])
    status, output = run_yosys(folder, script)
    log = os.path.join(folder, "yosys.log")
    text = ""
    if os.path.exists(log):
        with open(log) as stream:
            text = stream.read()
    claims = len(re.findall(r"^Import proof for assert:", text, re.M))
    label = "rotator, Q carry from I"
    if status != 0 or claims != expected:
        return False, "%-44s UNDECIDED: exit %d, %d of %d claims imported, see %s" % (
            label, status, claims, expected, log)
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return True, "%-44s %d claim%s proved for every register state, no model" % (
            label, claims, "" if claims == 1 else "s")
    if "SAT proof finished - model found: FAIL!" in text:
        return False, "%-44s a model was found, the claim is false (%s)" % (label, log)
    return False, "%-44s UNDECIDED: no verdict in %s" % (label, log)


# ----------------------------------------------------------------------------
# Jobs at the parameters that dpd_top builds
# ----------------------------------------------------------------------------
def integers(values):
    return {name: number(value) for name, value in values.items()}


def parameter(instance, name):
    values = dict(instance["ports"], **instance["local"])
    if name not in values:
        raise CheckError("%s has no parameter %s" % (instance["path"], name))
    return number(values[name])


def fir_jobs(instances):
    fir = instances_of(instances, "dpd_fir")
    built = sorted({parameter(instance, "FIR_TAPS") for instance in fir})
    outside = [taps for taps in built if taps not in FIR_TAPS_RANGE]
    if outside:
        raise CheckError("dpd_top builds the FIR at FIR_TAPS = %d, outside the range checked" % outside[0])
    say("built FIR_TAPS %s, checked at %s" % (" ".join(map(str, built)),
                                            " ".join(map(str, FIR_TAPS_RANGE))))
    jobs = []
    for taps in FIR_TAPS_RANGE:
        parameters = integers(fir[0]["ports"])
        parameters["FIR_TAPS"] = taps
        results = fir_results(taps, fir[0])
        jobs.append(("fir %d taps" % taps, "dpd_fir", parameters, results,
                     ["tree_i_mid", "tree_q_mid", "mid_i", "mid_q"]))
    return jobs


def unit_jobs(instances, unit, module, results):
    # One job for each set of parameters among the unit's instances
    sets = {}
    for instance in instances_of(instances, module):
        parameters = integers(instance["ports"])
        key = tuple(sorted(parameters.items()))
        sets.setdefault(key, (parameters, instance, []))[2].append(instance["path"])
    jobs = []
    for parameters, instance, paths in sets.values():
        label = " ".join([unit] + ["%s=%d" % item for item in parameters.items()])
        say("built %s as %s" % (label, " ".join(sorted(paths))))
        jobs.append((label, module, parameters, results(instance), []))
    return jobs


def run_job(out, files, job):
    label, top, parameters, results, extra = job
    folder = os.path.join(out, re.sub(r"[^A-Za-z0-9]+", "_", label))
    wires = [group.wire for result in results for group in result.rows] + extra
    netlists, error = elaborate((folder, top, files, parameters, wires))
    if error:
        return ["ERROR %s" % error], [label]
    lines = []
    failed = []
    try:
        read = read_bits(netlists[0])
        for result in results:
            ok, more = judge("%s, %s" % (label, result.label), netlists, read, result)
            lines += more
            if not ok:
                failed.append("%s %s" % (label, result.label))
        if top == "dpd_fir":
            ok, more = fir_mid(label, netlists)
            lines += more
            if not ok:
                failed.append("%s mid" % label)
    except CheckError as error:
        lines.append("ERROR %s: %s" % (label, error))
        failed.append(label)
    return lines, failed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="RTL folder")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--units", default=",".join(UNITS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--false-claim", action="store_true",
                        help="prove a false equality of the rotator's carry instead")
    args = parser.parse_args()

    units = args.units.split(",")
    unknown = [unit for unit in units if unit not in UNITS]
    if unknown:
        sys.exit("low_cuts: unknown unit %s" % unknown[0])
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    failed = []
    try:
        files = sources(args.rtl)
        instances = built_instances(args.rtl, out)

        jobs = []
        if "fir" in units:
            jobs += fir_jobs(instances)
        if "mac" in units:
            jobs += unit_jobs(instances, "mac", "dpd_mac", mac_results)
        if "magsq" in units:
            jobs += unit_jobs(instances, "magsq", "dpd_magsq", magsq_results)
        if "rotator" in units:
            jobs += unit_jobs(instances, "rotator", "dpd_rotator", rotator_results)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            carry = None
            if "rotator" in units:
                carry = pool.submit(rotator_carry, out, files, args.false_claim)
            for lines, job_failed in pool.map(lambda job: run_job(out, files, job), jobs):
                for line in lines:
                    say(line)
                failed += job_failed
            if carry:
                proved, line = carry.result()
                say(line)
                if not proved:
                    failed.append("rotator carry")
    except CheckError as error:
        say("ERROR %s" % error)
        failed.append("not run to the end")

    if failed:
        say("FAIL (%s)" % ", ".join(failed))
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
