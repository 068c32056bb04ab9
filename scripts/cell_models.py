#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : kit cell models for every threshold voltage
# ----------------------------------------------------------------------------
"""The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells have the same function, so each model is repeated under their names.
The user-defined primitives, which every model file repeats, are kept once.
"""
import argparse
import glob
import os
import re
import sys

VT_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
MODEL_FILES = ("asap7sc7p5t_*_RVT_TT_*.v", "empty.v")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", help="the kit's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    paths = sorted(p for pattern in MODEL_FILES
                   for p in glob.glob(os.path.join(args.model_dir, pattern)))
    if not paths:
        sys.exit("cell_models: no models in %s" % args.model_dir)

    primitives = {}
    modules = {}
    for path in paths:
        text = open(path).read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith(VT_SUFFIXES[1]):
                modules.setdefault(name, match.group(0))
    if not modules:
        sys.exit("cell_models: no RVT cell models in %s" % args.model_dir)

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for name, text in modules.items():
            base = name[:-len(VT_SUFFIXES[1])]
            for suffix in VT_SUFFIXES:
                out.write("`celldefine\n")
                out.write(re.sub(r"\b%s\b" % re.escape(name), base + suffix, text, count=1))
                out.write("\n`endcelldefine\n\n")
    print("cell_models: %d cells in %d threshold voltages, %d primitives, from %d files"
          % (len(modules), len(VT_SUFFIXES), len(primitives), len(paths)))


if __name__ == "__main__":
    main()
