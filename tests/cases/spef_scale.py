#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_scale.py : parasitics with one net made heavier
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("net", help="net name or glob, of which the first net that matches is scaled")
    parser.add_argument("factor", type=float, help="factor on its resistance and capacitance")
    args = parser.parse_args()

    names = {}
    scaled = None
    section = None
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                name = names.get(fields[1], fields[1])
                section = None
                if scaled is None and (name == args.net or fnmatch.fnmatchcase(name, args.net)):
                    scaled = name
                    section = "net"
                    fields[2] = "%g" % (float(fields[2]) * args.factor)
                    line = " ".join(fields) + "\n"
            elif fields[:1] == ["*END"]:
                section = None
            elif section and fields[:1] in (["*CAP"], ["*RES"]):
                section = fields[0]
            elif section in ("*CAP", "*RES") and len(fields) >= 3 and fields[0].isdigit():
                fields[-1] = "%g" % (float(fields[-1]) * args.factor)
                line = " ".join(fields) + "\n"
            elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            target.write(line)

    if scaled is None:
        sys.exit("spef_scale: no net matches %s" % args.net)
    print("spef_scale: %s scaled by %g" % (scaled, args.factor))


if __name__ == "__main__":
    main()
