.. ----------------------------------------------------------------------------
.. R21-release-2.0.rst : release run of dpd_top 2.0
.. ----------------------------------------------------------------------------

==========================
R21  Release 2.0, passed
==========================

Release 2.0 is commit 7b8cea7. The run started from a fresh clone of that
commit with an empty build folder, on 15 cores, with the first command
below. It built the block from synthesis to the routed layout, wrote the
views of both modes at SS, TT and FF, ran the whole sign-off command with
the release bars in both modes, and then every own check. It took 51
minutes. The further DRC draws of the second command followed on the same
GDS, beside a CI run of the next commit.

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release
  make drc-draws DRC_SEEDS="1 2 3 4 5 6" DRC_CORES=2

.. image:: images/r20_final.png
   :width: 450

The picture is that of R20 (runs/R20-release-2.0-signoff.rst), since the
layout is the same (below).

Verdict
=======

The verdict line:

::

  SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock
check found the project's copies of the locked limits and the locked
release 1.2 testbench equal to the locked files. The record check found all
19 figures of the dpd_top rows of runs/signoff.csv (written by R20) within
their 2%, and they are equal. The goals check passed power_mw at 115.6 mW
against at most 135 mW and die_area_um2 at 30,485.0 um² against at most
30,485.04 um² (the 64-step die). As before, the exceptions check notes the
two lane multicycles of the constraints as in need of the project's proof;
the lane table, which ran on this layout, is their check.

Figures
=======

The routed DEF equals R20's byte for byte (MD5 442f57aa), so every figure of
R20 stands, and its table of release 1.2 against release 2.0 holds for this
run. The GDS differs from R20's in its MD5, which the date records of a
GDS change.

Own checks
==========

Every own check of make signoff passed on the release layout, the
equivalence recipe at its first pass:

::

  clock_report: PASS at ss      all sinks 25.3 ps, insertion 214.6 ps
  clock_report: PASS at ff      all sinks 22.9 ps, insertion 127.9 ps
  macro_paths: corner ss        from the SRAMs setup +91.3 ps, into them setup +104.2 ps
  macro_paths: corner ff        into the SRAMs hold +42.4 ps
  lane_table: PASS at ss        lane spread data 7.9 ps, clock 8.2 ps, limit 120
  lane_table: PASS at ff        lane spread data 6.1 ps, clock 6.3 ps, limit 120
  cell_report: PASS             slvt_share 0.0034 of standard cells, limit 0.32
  reset_x: PASS                 RTL, synthesized netlist and layout netlist
  scan_shift: PASS (16 chains, 744 cycles at scan_clk)
  scan_links: PASS (final.def against scan_chains.tsv)
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 12.2 ps)

The release commit's recipe ran the equivalence checker with the default
time limit of its search for the register relation. The commit after it
(fbfec55) sets that limit, since the first pass of R20 had ended with no
answer under load.

DRC coverage
============

The deck judges a draw of the die's windows in each run (66 of the 330 on
this die). The release run's own draw passed, and six further draws on the
same GDS (seeds 1 to 6, side by side at two cores each, 37 to 41 minutes
beside a CI run) passed too, each with no marker in a judged rule. With the
run's own draw they judged 184 of the 330 windows (55.8%), every window of
the standard-cell band (rows 5 to 9) and part of the pin channels between
the SRAMs. Each of the 146 windows left holds part of an SRAM, and more
seeds would judge more of them. The map is given in the correction below.

Notes
=====

The README of the release commit carried the new table of targets but
still the status text of release 1.2, since one edit of it did not apply.
The next commits correct the README and name the release. Nothing that make
reads differs between the release commit and them but the time limit that
the equivalence recipe sets (fbfec55), whose CI run passed in 27 minutes.

Correction of 2026-12-24
========================

The map that this record first gave was drawn on release 1.1's grid of
23 x 15 windows, which the map script held as fixed numbers. Sign-off cuts
a die into equal windows, as many to a side as steps of 10 um need to cover
it, so the 213.84 x 142.56 um die of release 2.0 has 22 x 15 windows of
9.72 x 9.50 um, as the run's own report gives (66 of the die's 330
windows). On 23 columns the 22 columns of clips were spread out, so that
one column near the middle took no clip. The empty column 12 of that map
(x about 112 to 121 um) was an error of the map, not a gap of the draws. The
map first read:

::

  drc_windows: 176 of 345 windows judged (51.0%) over 7 draws

The map script now takes the grid from the die area of the clips. It places
each clip in the window that nearly all of its shapes reach. It had taken
the centre of the box around the clip's layers that span less than 15 um,
which a stray cell or an SRAM edge could pull into the next window. It
fails on a clip that fits no window of the grid, on two clips of one draw
in one window, and on a draw whose report gives another count of windows.
A planted case, a clip moved a die width east, is seen to fail. The same
seven draws, mapped again (X judged, north on top):

::

  drc_windows: die 213.84 x 142.56 um, 22 x 15 windows of 9.72 x 9.50 um
  drc_windows: row 14  ...X...X.XX.X.XX.X....
  drc_windows: row 13  X...X.X..X..X.XX...X..
  drc_windows: row 12  ......X..X..X.......X.
  drc_windows: row 11  .X......XXX.X..X....X.
  drc_windows: row 10  .....X...X.XXXX.X.X.X.
  drc_windows: row  9  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  8  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  7  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  6  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  5  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  4  ..XXX.XXXXXXXXX..XXXX.
  drc_windows: row  3  ...X.....X.XX..XX.X...
  drc_windows: row  2  .........X..X.X.......
  drc_windows: row  1  ...XX...XX..X.........
  drc_windows: row  0  .......X.XX.X..X..XX..
  drc_windows: 184 of 330 windows judged (55.8%) over 7 draws

The table below sets the first map beside the corrected one.

=============================  ==================  ==================
Figure                         First map           Corrected map
=============================  ==================  ==================
Grid                           23 x 15             22 x 15
Window                         9.30 x 9.50 um      9.72 x 9.50 um
Windows judged                 176 of 345          184 of 330
Share judged                   51.0%               55.8%
Band, rows 5 to 9, judged      107 of 115          110 of 110
Windows not judged             169                 146
=============================  ==================  ==================

Releases 1.1 and 1.2 had a die of 220.32 x 146.88 um, which gives the 23 x
15 grid, so their maps used the right grid. Mapped again with the new
placing of clips, their draws give 200 (release 1.1) and 203 (release 1.2)
of 345 windows, where their records give 195 and 198. The two maps of each
release differ in 24 or 25 windows, at the die's edge and beside the SRAMs, where
a clip had been placed one window off. Their records are left as they were
made.

Correction of 2026-12-25
========================

This record said that the 146 windows that no draw took each hold part of
an SRAM. Counted from the routed DEF, every one of the die's 330 windows
holds wiring of the block, and the windows over the SRAMs hold the power
grid's straps and vias on M4 to M7 and signal wires routed over the macros
(run R27). Eight further draws (seeds 19, 44, 45, 46, 24, 25, 52 and 84)
took 54 of the 146, so release 2.0's draws have judged 238 of 330 windows
(72.1%) and found no marker. The other 92 lie over the SRAMs, which the
deck's draw seldom takes, and are listed with that reason in
signoff/drc_unjudged/dpd_top.txt.
