#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fir_wrong_sign.py : FIR with hQ entering y_I unnegated
# ----------------------------------------------------------------------------
import argparse
import sys

NEGATED = "tap_q_negative_q[k] <= ~load_q_negative;"
PLAIN = "tap_q_negative_q[k] <= load_q_negative;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/dpd_fir.sv")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(NEGATED) != 1:
        sys.exit("fir_wrong_sign: the hQ digit load is not in %s" % args.source)
    open(args.output, "w").write(text.replace(NEGATED, PLAIN))


if __name__ == "__main__":
    main()
