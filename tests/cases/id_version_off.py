#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# id_version_off.py : control unit with the next ID version
# ----------------------------------------------------------------------------
import argparse
import re
import sys

VERSION = re.compile(r"(localparam logic \[3:0\]\s+ID_VERSION\s*=\s*4'd)(\d+);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="rtl/dpd_ctrl.sv")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    found = VERSION.findall(text)
    if len(found) != 1:
        sys.exit("id_version_off: ID_VERSION is not in %s" % args.source)
    version = (int(found[0][1]) + 1) % 16
    open(args.output, "w").write(VERSION.sub(lambda match: "%s%d;" % (match.group(1), version), text))
    print("id_version_off: ID version %s made %d in %s" % (found[0][1], version, args.output))


if __name__ == "__main__":
    main()
