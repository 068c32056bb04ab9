# ----------------------------------------------------------------------------
# drc_windows.py : map of the die windows that DRC runs judged
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db
import numpy

# Grid
# Sign-off cuts the die into equal windows, as many to a side as 10 um
# steps need to cover it, and clips each with a small halo. The 213.84 x
# 142.56 um die of release 2.0 gives 22 x 15 windows, the 220.32 x 146.88 um
# die of releases 1.1 and 1.2 gave 23 x 15.
WINDOW_STEP_UM = 10.0

# Die area layer of the platform's layer map
DIE_LAYER = (235, 0)

# Window of a clip
# A clip keeps whole every shape that reaches its window, and a few others
# besides. Its window is the one that the most of its shapes reach within
# HALO_UM. A clip whose best window leaves out more than OUTSIDE_SHARE of its
# shapes was cut on another grid.
HALO_UM = 1.0
OUTSIDE_SHARE = 0.05
LARGEST_SHAPE_UM = 15.0


def grid(width, height):
    """Columns and rows of the windows of a die of width x height um."""
    if not (width > 0 and height > 0):
        raise SystemExit(f"drc_windows: FAIL a die of {width} x {height} um gives no window grid")
    return (math.ceil(width / WINDOW_STEP_UM - 1e-9), math.ceil(height / WINDOW_STEP_UM - 1e-9))


def shape_boxes(layout, top, skip):
    boxes = []
    for index in layout.layer_indexes():
        if index == skip:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merged_semantics = False
        for shape in shapes.each():
            box = shape.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def clip_window(path):
    """The die of a clip, its window, and the box of its local shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die_index = layout.find_layer(*DIE_LAYER)
    die = db.DBox()
    if die_index is not None:
        die = db.Region(top.begin_shapes_rec(die_index)).bbox().to_dtype(layout.dbu)
    if die.empty():
        raise SystemExit(f"drc_windows: FAIL {path} holds no die area on layer "
                         f"{DIE_LAYER[0]}/{DIE_LAYER[1]}")
    columns, rows = grid(die.width(), die.height())
    width = die.width() / columns
    height = die.height() / rows
    boxes = shape_boxes(layout, top, die_index)
    if not len(boxes):
        raise SystemExit(f"drc_windows: FAIL {path} holds no shapes")

    # Windows that each shape reaches, summed on a difference grid
    first_column = numpy.ceil((boxes[:, 0] - die.left - HALO_UM) / width) - 1
    last_column = numpy.floor((boxes[:, 2] - die.left + HALO_UM) / width)
    first_row = numpy.ceil((boxes[:, 1] - die.bottom - HALO_UM) / height) - 1
    last_row = numpy.floor((boxes[:, 3] - die.bottom + HALO_UM) / height)
    on_die = (last_column >= 0) & (first_column < columns) & (last_row >= 0) & (first_row < rows)
    left = numpy.clip(first_column[on_die], 0, columns - 1).astype(int)
    right = numpy.clip(last_column[on_die], 0, columns - 1).astype(int) + 1
    bottom = numpy.clip(first_row[on_die], 0, rows - 1).astype(int)
    top_row = numpy.clip(last_row[on_die], 0, rows - 1).astype(int) + 1
    reached = numpy.zeros((columns + 1, rows + 1))
    numpy.add.at(reached, (left, bottom), 1)
    numpy.add.at(reached, (right, bottom), -1)
    numpy.add.at(reached, (left, top_row), -1)
    numpy.add.at(reached, (right, top_row), 1)
    reached = reached.cumsum(axis=0).cumsum(axis=1)[:columns, :rows]

    column, row = (int(value) for value in numpy.unravel_index(numpy.argmax(reached), reached.shape))
    outside = len(boxes) - int(reached[column, row])
    if outside > OUTSIDE_SHARE * len(boxes):
        raise SystemExit(f"drc_windows: FAIL {path} fits no window of the {columns} x {rows} grid "
                         f"of its {die.width():.2f} x {die.height():.2f} um die ({outside} of "
                         f"{len(boxes)} shapes lie beyond {HALO_UM} um of the best one)")

    # Local shapes of the window, for changed points near it
    window = db.DBox(die.left + column * width - HALO_UM, die.bottom + row * height - HALO_UM,
                     die.left + (column + 1) * width + HALO_UM, die.bottom + (row + 1) * height + HALO_UM)
    local = ((boxes[:, 2] - boxes[:, 0] < LARGEST_SHAPE_UM) & (boxes[:, 3] - boxes[:, 1] < LARGEST_SHAPE_UM) &
             (boxes[:, 2] >= window.left) & (boxes[:, 0] <= window.right) &
             (boxes[:, 3] >= window.bottom) & (boxes[:, 1] <= window.top))
    extent = db.DBox(*boxes[local, :2].min(axis=0), *boxes[local, 2:].max(axis=0)) if local.any() else window
    return die, (columns, rows), (column, row), extent


def clip_window_plain(path):
    """clip_window with plain tuples, which a process pool can return."""
    die, grid_size, window, extent = clip_window(path)
    return ((die.left, die.bottom, die.right, die.top), grid_size, window,
            (extent.left, extent.bottom, extent.right, extent.top))


def draw_report(folder):
    """The die's window count that the draw's own report gives, and its GDS."""
    path = os.path.join(os.path.dirname(os.path.normpath(folder)), "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"drc_windows: FAIL {path} is missing")
    report = json.load(open(path))
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(".gds")]
    for note in report.get("checks", {}).get("drc", {}).get("notes", []):
        found = re.search(r"of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), (layouts[0][:8] if layouts else "unknown")
    raise SystemExit(f"drc_windows: FAIL {path} gives no window count")


def read_wired(path):
    """Shapes of the block's wiring and macro cover of each window (scripts/wired_windows.py)."""
    wired = {}
    for line in open(path):
        column, row, signal, special, cover, *layers = line.split()
        wired[(int(column), int(row))] = (int(signal) + int(special), float(cover), layers)
    return wired


def read_unjudged(path):
    """Windows with the block's wiring that no draw is expected to take, each with its reason."""
    listed = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        found = re.match(r"\s*(\d+)\s+(\d+)\s+(\S.*)$", line)
        if not found:
            raise SystemExit(f"drc_windows: FAIL {path}:{number} is not 'column row reason'")
        window = (int(found.group(1)), int(found.group(2)))
        if window in listed:
            raise SystemExit(f"drc_windows: FAIL {path}:{number} lists column {window[0]} row {window[1]} twice")
        listed[window] = found.group(3).strip()
    return listed


def main(arguments):
    parser = argparse.ArgumentParser(prog="drc_windows.py")
    parser.add_argument("--changed", help="changed points of an ECO (scripts/eco_windows.py)")
    parser.add_argument("--wired", help="wiring of each window (scripts/wired_windows.py)")
    parser.add_argument("--unjudged", help="wired windows left to no draw, with reasons")
    parser.add_argument("--jobs", type=int, default=1, help="clips read side by side")
    parser.add_argument("folders", nargs="+", metavar="DRC_FOLDER")
    options = parser.parse_args(arguments)

    # Changed wires, as points with their windows (scripts/eco_windows.py)
    changed = {}
    if options.changed:
        for line in open(options.changed):
            if line.strip():
                column, row, x, y = line.split()
                changed.setdefault((int(column), int(row)), []).append(db.DPoint(float(x), float(y)))
    wired = read_wired(options.wired) if options.wired else {}
    listed = read_unjudged(options.unjudged) if options.unjudged else {}
    folders = options.folders

    # Windows of every clip, on the grid of their common die
    judged = {}
    clipped = []
    dies = set()
    pool = multiprocessing.Pool(options.jobs) if options.jobs > 1 else None
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        reports = [clip[:-4] + ".lyrdb" for clip in clips]
        if not clips:
            raise SystemExit(f"drc_windows: FAIL no window clips in {folder}")
        missing = [report for report in reports if not os.path.exists(report)]
        if missing:
            raise SystemExit(f"drc_windows: FAIL {len(missing)} windows of {folder} have no report")
        stated, layout = draw_report(folder)
        taken = {}
        windows = pool.map(clip_window_plain, clips) if pool else map(clip_window_plain, clips)
        for clip, (die, (columns, rows), window, extent) in zip(clips, windows):
            die, extent = db.DBox(*die), db.DBox(*extent)
            dies.add((round(die.left, 3), round(die.bottom, 3), round(die.right, 3), round(die.top, 3)))
            if len(dies) > 1:
                raise SystemExit(f"drc_windows: FAIL {clip} lies on another die than the clips before it")
            if window in taken:
                raise SystemExit(f"drc_windows: FAIL {clip} and {taken[window]} of one draw both "
                                 f"fit column {window[0]} row {window[1]}")
            taken[window] = clip
            judged.setdefault(window, []).append(folder)
            clipped.append(extent)
        if stated != columns * rows:
            raise SystemExit(f"drc_windows: FAIL the draw in {folder} states {stated} windows, "
                             f"the die's grid of {columns} x {rows} has {columns * rows}")
        print(f"drc_windows: {folder}: {len(clips)} windows, GDS {layout}")
    if pool:
        pool.close()
    total = columns * rows
    print(f"drc_windows: die {die.width():.2f} x {die.height():.2f} um, {columns} x {rows} windows "
          f"of {die.width() / columns:.2f} x {die.height() / rows:.2f} um")
    outside = sorted(window for window in changed if not (0 <= window[0] < columns and 0 <= window[1] < rows))
    if outside:
        raise SystemExit("drc_windows: FAIL changed points outside the grid: " +
                         ", ".join(f"column {column} row {row}" for column, row in outside))
    if wired and set(wired) != {(column, row) for column in range(columns) for row in range(rows)}:
        raise SystemExit(f"drc_windows: FAIL {options.wired} is not on the {columns} x {rows} grid of the clips")

    # Map, north row first
    # A changed window that no draw took is still covered where every changed
    # point in it lies in the clip of a judged neighbour, since a clip keeps
    # the whole of each cell and wire that reaches into its window.
    def covered(window):
        return all(any(local.contains(point) for local in clipped) for point in changed[window])

    def has_wiring(window):
        return wired[window][0] > 0

    def mark(window):
        if window in changed:
            if window in judged:
                return "C"
            return "c" if covered(window) else "!"
        if window in judged:
            return "X"
        if wired and has_wiring(window):
            return "w" if window in listed else "!"
        return "."

    if wired:
        legend = ", . no wiring of the block, w wired and listed, ! wired and neither judged nor listed"
    else:
        legend = ""
    if changed:
        legend += (", C changed and judged, c changed and inside a judged neighbour's clip,"
                   " ! changed and not judged")
    print(f"drc_windows: map, one character a window, X judged{legend}, north on top")
    for row in reversed(range(rows)):
        line = "".join(mark((column, row)) for column in range(columns))
        print(f"drc_windows: row {row:2d}  {line}")
    print(f"drc_windows: {len(judged)} of {total} windows judged "
          f"({100.0 * len(judged) / total:.1f}%) over {len(folders)} draws")
    status = 0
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
            status = 1
        else:
            print("drc_windows: PASS, every window with a changed wire is judged")

    # Windows with the block's wiring
    # Every wired window must be judged or listed with its reason, and a
    # listed window must still be one that no draw took.
    if wired:
        with_wiring = sorted(window for window in wired if has_wiring(window))
        over_macro = [window for window in with_wiring if wired[window][1] > 0]
        left = [window for window in with_wiring if window not in judged]
        print(f"drc_windows: {len(with_wiring)} of {total} windows hold the block's wiring "
              f"({len(over_macro)} of them over a macro), {total - len(with_wiring)} only a macro or nothing")
        print(f"drc_windows: {len(with_wiring) - len(left)} of {len(with_wiring)} wired windows judged, "
              f"{len([window for window in left if window in listed])} listed with a reason")
        unlisted = [window for window in left if window not in listed]
        stale = sorted(window for window in listed
                       if window in wired and (window in judged or not has_wiring(window)))
        foreign = sorted(window for window in listed if window not in wired)
        if unlisted:
            print("drc_windows: FAIL, wired and neither judged nor listed: " +
                  ", ".join(f"column {column} row {row}" for column, row in unlisted))
            status = 1
        if stale or foreign:
            print(f"drc_windows: FAIL, {options.unjudged} lists windows that are judged, hold no wiring "
                  "or lie off the grid: " + ", ".join(f"column {column} row {row}" for column, row in stale + foreign))
            status = 1
        if not unlisted and not stale and not foreign:
            print("drc_windows: PASS, every window with the block's wiring is judged or listed with a reason")
    sys.exit(status)


if __name__ == "__main__":
    main(sys.argv[1:])
