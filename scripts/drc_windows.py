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


def window_index(path):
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
    return column, row


def main(folders):
    if not folders:
        raise SystemExit("usage: drc_windows.py DRC_FOLDER ...")
    judged = {}
    for folder in folders:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        reports = [clip[:-4] + ".lyrdb" for clip in clips]
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}")
        missing = [report for report in reports if not os.path.exists(report)]
        if missing:
            raise SystemExit(f"drc_windows: {len(missing)} windows of {folder} have no report")
        seen = {window_index(clip) for clip in clips}
        print(f"drc_windows: {folder}: {len(clips)} windows")
        for window in seen:
            judged.setdefault(window, []).append(folder)

    # Map, north row first
    print("drc_windows: map, one character a window, X judged, . not judged, north on top")
    for row in reversed(range(ROWS)):
        line = "".join("X" if (column, row) in judged else "." for column in range(COLUMNS))
        print(f"drc_windows: row {row:2d}  {line}")
    total = COLUMNS * ROWS
    print(f"drc_windows: {len(judged)} of {total} windows judged "
          f"({100.0 * len(judged) / total:.1f}%) over {len(folders)} draws")


if __name__ == "__main__":
    main(sys.argv[1:])
