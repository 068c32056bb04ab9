# ----------------------------------------------------------------------------
# eco_windows.py : die windows that hold a changed wire of an ECO
# ----------------------------------------------------------------------------
"""Usage: eco_windows.py START_DEF ECO_DEF CHANGED_NETS OUT

Writes points along every wire and via of a changed net, in the start
layout (wires removed) and in the ECO layout (wires added), each with the
column and row of its DRC window on the grid of scripts/drc_windows.py.
"""

import re
import sys

from drc_windows import grid


def die_and_nets(path, names):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text.split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
    nets = {}
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split()[0]
        if name in names:
            nets[name] = entry
    return units, die, nets


def segments(entry):
    """Straight pieces of a net's routing, as pairs of points in DEF units."""
    if "+ ROUTED" not in entry:
        return []
    routing = entry.split("+ ROUTED", 1)[1]
    pieces = []
    for statement in re.split(r"\bNEW\b", routing):
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None and (x == "*" or y == "*"):
                continue
            try:
                point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
            except ValueError:
                continue
            points.append(point)
            previous = point
        if len(points) == 1:
            pieces.append((points[0], points[0]))
        pieces.extend(zip(points, points[1:]))
    return pieces


def points_of(piece, die, windows):
    """Points along a piece, at least four to a window, with their windows."""
    (x1, y1), (x2, y2) = piece
    if min(x1, x2) < die[0] or max(x1, x2) > die[2] or min(y1, y2) < die[1] or max(y1, y2) > die[3]:
        raise SystemExit(f"eco_windows: FAIL a wire from {piece[0]} to {piece[1]} leaves the die {die}")
    columns, rows = windows
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    found = set()
    steps = max(1, int(max(abs(x2 - x1) / width, abs(y2 - y1) / height) * 4))
    for step in range(steps + 1):
        x = x1 + (x2 - x1) * step / steps
        y = y1 + (y2 - y1) * step / steps
        column = min(columns - 1, max(0, int((x - die[0]) / width)))
        row = min(rows - 1, max(0, int((y - die[1]) / height)))
        found.add((column, row, round(x), round(y)))
    return found


def windows_of(piece, die, windows):
    return {(column, row) for column, row, _, _ in points_of(piece, die, windows)}


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    names = {line.strip() for line in open(sys.argv[3]) if line.strip()}
    points = set()
    dies = set()
    for path in sys.argv[1:3]:
        units, die, nets = die_and_nets(path, names)
        dies.add(tuple(value / units for value in die))
        if len(dies) > 1:
            raise SystemExit(f"eco_windows: FAIL the two layouts have different dies, {sorted(dies)} um")
        windows = grid((die[2] - die[0]) / units, (die[3] - die[1]) / units)
        for entry in nets.values():
            for piece in segments(entry):
                points |= points_of(piece, die, windows)
    if not points:
        raise SystemExit("eco_windows: no changed wire found")
    # One line a point: window column and row, and the point in um
    with open(sys.argv[4], "w") as handle:
        for column, row, x, y in sorted(points):
            handle.write(f"{column} {row} {x / units:.3f} {y / units:.3f}\n")
    changed = {(column, row) for column, row, _, _ in points}
    print(f"eco_windows: {len(changed)} of the {windows[0]} x {windows[1]} windows hold changed wires, "
          f"{sys.argv[4]}")


if __name__ == "__main__":
    main()
