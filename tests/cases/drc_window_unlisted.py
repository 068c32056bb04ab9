#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_window_unlisted.py : DRC reason list with one window dropped
# ----------------------------------------------------------------------------
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
rows = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
if not rows:
    raise SystemExit(f"drc_window_unlisted: {source} lists no window to drop")

# The first window of the list, left out
column, row = lines[rows[0]].split()[:2]
with open(target, "w") as handle:
    handle.writelines(line for number, line in enumerate(lines) if number != rows[0])
print(f"column {column} row {row}")
