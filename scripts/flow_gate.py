#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flow_gate.py : fail CI on flow results that pending does not list
# ----------------------------------------------------------------------------
import sys

# Figures of the flow's last report and their bounds
LIMITS = [
    ("router_violations",          "max", 0),
    ("antennas",                   "max", 0),
    ("wiring_faults",              "max", 0),
    ("max_slew_violations",        "max", 0),
    ("max_capacitance_violations", "max", 0),
    ("max_fanout_violations",      "max", 0),
    ("setup_wns_slow_ps",          "min", 0.0),
    ("setup_wns_fast_ps",          "min", 0.0),
    ("hold_wns_slow_ps",           "min", 0.0),
    ("hold_wns_fast_ps",           "min", 0.0),
    ("setup_tns_slow_ps",          "min", 0.0),
    ("setup_tns_fast_ps",          "min", 0.0),
    ("hold_tns_slow_ps",           "min", 0.0),
    ("hold_tns_fast_ps",           "min", 0.0),
]


def read_report(path):
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"flow_gate: FAIL ({path}:{number} is not 'name value': {line.strip()})")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                sys.exit(f"flow_gate: FAIL ({path}:{number} has no number: {line.strip()})")
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flow_gate.py REPORT PENDING")
    figures = read_report(sys.argv[1])
    pending = read_pending(sys.argv[2])
    failed = 0
    for name, kind, bound in LIMITS:
        key = f"flow_{name}"
        if name not in figures:
            print(f"flow_gate: FAIL {name} missing from {sys.argv[1]}")
            failed += 1
            continue
        value = figures[name]
        met = value <= bound if kind == "max" else value >= bound
        if met:
            verdict = "pass"
        elif key in pending:
            verdict = f"open (listed as {key})"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"flow_gate: {name:28s} {value:10.1f}  {kind} {bound:<6}  {verdict}")
    print(f"flow_gate: {'FAIL' if failed else 'PASS'} ({failed} unlisted misses)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
