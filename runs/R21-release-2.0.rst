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

The release commit's recipe ran eqcheck with its default search share. The
commit after it (fbfec55) sets that share, since the first pass of R20 had
ended with no answer under load.

DRC coverage
============

The deck judges a draw of the die's windows in each run (66 of 345 on this
die). The release run's own draw passed, and six further draws on the same
GDS (seeds 1 to 6, side by side at two cores each, 37 to 41 minutes beside
a CI run) passed too, each with no marker in a judged rule. With the run's
own draw they judged 176 of the 345 windows (51.0%), most of the middle
band and the pin channels. The map of the seven draws (X judged):

::

  drc_windows: row 14  ........XXX..XX........
  drc_windows: row 13  ........XX...XX........
  drc_windows: row 12  X..XX....X...X....X.X..
  drc_windows: row 11  .X....X..XX..X..X....X.
  drc_windows: row 10  .....X...X..XXXX.X.X.X.
  drc_windows: row  9  .XXXXXXXXXXX.XXXXXXXXX.
  drc_windows: row  8  XXXXXXXXXXXX.XXXXXXXXXX
  drc_windows: row  7  XXXXXXXXXXXX.XXXXXXXXXX
  drc_windows: row  6  XXXXXXXXXXXX.XXXXXXXXXX
  drc_windows: row  5  XXXXXXXXXXXX.XXXXXXXXX.
  drc_windows: row  4  ..XXX.XXXXX.XXXX..XXXX.
  drc_windows: row  3  ...X.....X..XX..XX.X...
  drc_windows: row  2  ...XX....X...XX....XX..
  drc_windows: row  1  .........X...X.........
  drc_windows: row  0  ........XXX..XX........
  drc_windows: 176 of 345 windows judged (51.0%) over 7 draws

No draw took column 12 of the middle band (x about 112 to 121 um) or most
windows over the SRAMs, so those windows are not judged. More seeds would
judge more of them.

Notes
=====

The README of the release commit carried the new table of targets but
still the status text of release 1.2, since one edit of it did not apply.
The next commits correct the README and name the release. Nothing that make
reads differs between the release commit and them but the equivalence
recipe's search share (fbfec55), whose CI run passed in 27 minutes.
