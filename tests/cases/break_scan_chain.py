#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_scan_chain.py : netlist with one flop skipped in a chain
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def statement_of(text, name):
    # An escaped identifier ends at the first blank.
    head = re.compile(r"^\s*\S+\s+\\?%s\s*\(" % re.escape(name), re.M)
    match = head.search(text)
    if not match:
        sys.exit("break_scan_chain: %s is not in the netlist" % name)
    return match.start(), text.index(";", match.start()) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the flow's chain file")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    flops = {}
    for line in open(args.chains).read().splitlines()[1:]:
        chain, _, position, name = line.split("\t")
        if int(chain) == args.chain:
            flops[int(position)] = name.replace("\\", "")
    skipped, broken = flops[args.position - 1], flops[args.position]

    text = open(args.netlist).read()
    start, end = statement_of(text, skipped)
    skipped_input = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    start, end = statement_of(text, broken)
    patched = re.sub(r"\.SI\([^)]*\)", ".SI(%s)" % skipped_input, text[start:end], count=1)
    open(args.output, "w").write(text[:start] + patched + text[end:])
    print("break_scan_chain: chain %d skips %s, %s takes %s"
          % (args.chain, skipped, broken, skipped_input))


if __name__ == "__main__":
    main()
