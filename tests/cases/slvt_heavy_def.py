#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_heavy_def.py : placed DEF with every RVT cell made SLVT
# ----------------------------------------------------------------------------
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, count = re.subn(r"(\n\s*- \S+ \S+_ASAP7_75t_)R\b", r"\1SL", text[start:end])
open(target, "w").write(text[:start] + components + text[end:])
print("slvt_heavy_def: %d RVT cells made SLVT" % count)
