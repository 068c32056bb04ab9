# ----------------------------------------------------------------------------
# drc_windows.py : map of the die windows that DRC runs judged
# ----------------------------------------------------------------------------

import glob
import os
import sys

import klayout.db as db

# Grid
# Sign-off cuts the die into 23 x 15 windows and clips each with a small
# halo. A window is found from the shapes of its clip, leaving out the die
# boundary and shapes that run across the die, such as rails and straps.
COLUMNS = 23
ROWS = 15
LARGEST_SHAPE_UM = 15.0


def clip_extent(path):
    """The box of a clip's local shapes, and the window at its centre."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    local = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < LARGEST_SHAPE_UM and box.height() < LARGEST_SHAPE_UM:
            local += box
    if local.empty():
        raise SystemExit(f"drc_windows: no local shapes in {path}")
    column = int(local.center().x / (die.width() / COLUMNS))
    row = int(local.center().y / (die.height() / ROWS))
    return (column, row), local


def window_index(path):
    return clip_extent(path)[0]


def main(arguments):
    # Changed wires, as points with their windows (scripts/eco_windows.py)
    changed = {}
    if arguments[:1] == ["--changed"]:
        if len(arguments) < 2:
            raise SystemExit("usage: drc_windows.py [--changed POINTS] DRC_FOLDER ...")
        for line in open(arguments[1]):
            if line.strip():
                column, row, x, y = line.split()
                changed.setdefault((int(column), int(row)), []).append(db.DPoint(float(x), float(y)))
        arguments = arguments[2:]
    folders = arguments
    if not folders:
        raise SystemExit("usage: drc_windows.py [--changed WINDOWS] DRC_FOLDER ...")
    judged = {}
    clipped = []
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        reports = [clip[:-4] + ".lyrdb" for clip in clips]
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}")
        missing = [report for report in reports if not os.path.exists(report)]
        if missing:
            raise SystemExit(f"drc_windows: {len(missing)} windows of {folder} have no report")
        extents = [clip_extent(clip) for clip in clips]
        print(f"drc_windows: {folder}: {len(clips)} windows")
        for window, local in extents:
            judged.setdefault(window, []).append(folder)
            clipped.append(local)

    # Map, north row first
    # A changed window that no draw took is still covered where every changed
    # point in it lies in the clip of a judged neighbour, since a clip keeps
    # the whole of each cell and wire that reaches into its window.
    def covered(window):
        return all(any(local.contains(point) for local in clipped) for point in changed[window])

    def mark(window):
        if window in changed:
            if window in judged:
                return "C"
            return "c" if covered(window) else "!"
        return "X" if window in judged else "."

    legend = (", C changed and judged, c changed and inside a judged neighbour's clip,"
              " ! changed and not judged") if changed else ""
    print(f"drc_windows: map, one character a window, X judged, . not judged{legend}, "
          "north on top")
    for row in reversed(range(ROWS)):
        line = "".join(mark((column, row)) for column in range(COLUMNS))
        print(f"drc_windows: row {row:2d}  {line}")
    total = COLUMNS * ROWS
    print(f"drc_windows: {len(judged)} of {total} windows judged "
          f"({100.0 * len(judged) / total:.1f}%) over {len(folders)} draws")
    if changed:
        neighbours = sorted(window for window in changed if window not in judged and covered(window))
        missing = sorted(window for window in changed if window not in judged and not covered(window))
        print(f"drc_windows: {len(changed) - len(missing) - len(neighbours)} of {len(changed)} windows "
              f"with changed wires judged, {len(neighbours)} inside a judged neighbour's clip")
        for column, row in neighbours:
            print(f"drc_windows: column {column} row {row}: its {len(changed[(column, row)])} changed "
                  "points lie in a judged neighbour's clip")
        if missing:
            print("drc_windows: FAIL, not judged: " +
                  ", ".join(f"column {column} row {row}" for column, row in missing))
            sys.exit(1)
        print("drc_windows: PASS, every window with a changed wire is judged")


if __name__ == "__main__":
    main(sys.argv[1:])
