#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_clip_off_die.py : DRC draw whose clip lies east of its die
# ----------------------------------------------------------------------------
import glob
import os
import shutil
import sys

import klayout.db as db

source, target = sys.argv[1:3]
clips = sorted(glob.glob(os.path.join(source, "window*.gds")))
if not clips:
    raise SystemExit(f"drc_clip_off_die: no window clips in {source}")
os.makedirs(os.path.join(target, "drc"), exist_ok=True)

# Every shape but the die area moved one die width east
layout = db.Layout()
layout.read(clips[0])
top = layout.top_cell()
top.flatten(True)
die_index = layout.find_layer(235, 0)
if die_index is None:
    raise SystemExit(f"drc_clip_off_die: {clips[0]} holds no die area")
die = db.Region(top.shapes(die_index)).bbox()
for index in layout.layer_indexes():
    if index != die_index:
        top.shapes(index).transform(db.Trans(die.width(), 0))
layout.write(os.path.join(target, "drc", "window0.gds"))

# The clip's report and the draw's own report, unchanged
shutil.copy(clips[0][:-4] + ".lyrdb", os.path.join(target, "drc", "window0.lyrdb"))
shutil.copy(os.path.join(os.path.dirname(os.path.normpath(source)), "report.json"), target)
print(f"drc_clip_off_die: {os.path.basename(clips[0])} moved {die.width() * layout.dbu:.2f} um east "
      f"into {target}/drc")
