#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fir_low_column_three.py : FIR adding its last pair from bit 3
# ----------------------------------------------------------------------------
import argparse
import sys

DERIVED = "localparam int LOW_COLUMN = pair_low_column();"
FIXED = "localparam int LOW_COLUMN = 3;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/dpd_fir.sv")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(DERIVED) != 1:
        sys.exit("fir_low_column_three: the low column is not in %s" % args.source)
    open(args.output, "w").write(text.replace(DERIVED, FIXED))


if __name__ == "__main__":
    main()
