.. ----------------------------------------------------------------------------
.. R17-release-1.2.rst : release run of dpd_top 1.2
.. ----------------------------------------------------------------------------

==========================
R17  Release 1.2, passed
==========================

Release 1.2 is commit fb0d21e. The run started from a fresh clone of that
commit with an empty build folder, on 15 cores, with the first command
below. It rebuilt release 1.1 from synthesis to its routed layout, applied
the patch of eco/ to a copy of the RTL, model and bench, synthesized that
copy, made the metal-only ECO on the routed release 1.1 database, wrote the
views of both modes at SS, TT and FF from the ECO layout, ran the whole
sign-off command of signoff/dpd_top_eco.toml with the release bars in both
modes, and then the change's own checks. It took 57 minutes, with CI
running beside it for the first 22. The further DRC draws of the second
command and the judgement of release 1.1 from the same clone by the third
followed (below).

::

  make signoff-eco THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release
  make eco-drc-draws DRC_CORES=2
  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

.. image:: images/r16_final.png
   :width: 450

The pictures are those of R16 (runs/R16-release-1.2-eco.rst), since the
layout is the same (below).

Verdict
=======

The verdict line of release 1.2:

::

  SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock
check found the project's copies of the locked limits and the locked
testbench equal to the locked files (the locked testbench judges release 1.1
only; the change's bench is the patched copy). The record check found all 19
figures of the dpd_top_eco rows of runs/signoff.csv (written by R16) within
their 2%, and they are equal. [frozen] passed its 12 items with no cell
added, removed, resized or moved and 81 nets rerouted. The goals check
passed power_mw at 120.4 mW against the goal of at most 135 mW. As in
release 1.1, the exceptions check notes the two lane multicycles of the
constraints as in need of the project's proof; the lane table, which ran on
this layout, is their check.

Figures
=======

The rebuilt release 1.1 DEF equals R14's byte for byte (md5 63d50007). The
ECO DEF equals R16's (md5 cafd1ba7), and so do the ECO's SPEF files, the
netlist, and the LEF, netlist, SPEF, Liberty and SDC views of both modes at
SS, TT and FF. The GDS differs from R16's only in the date records of the
library and its 231 structures (checked record by record). Every figure of
R16 therefore stands, and the table of R16 against release 1.1 holds for
this run.

Own checks
==========

Every own check of the change passed on the release layout:

::

  clock_report: PASS at ss      all sinks 26.8 ps, insertion 230.9 ps, SRAM transition 65.0 ps
  clock_report: PASS at ff      all sinks 19.0 ps, insertion 134.4 ps, SRAM transition 32.4 ps
  macro_paths: corner ss        from the SRAMs setup +76.8 ps, gate enables setup +260.2 ps
  macro_paths: corner ff        into the SRAMs hold +33.7 ps, gate enables hold +77.4 ps
  lane_table: PASS at ss        lane spread data 1.0 ps, clock 1.0 ps, limit 120
  lane_table: PASS at ff        lane spread data 1.1 ps, clock 1.1 ps, limit 120
  cell_report: PASS             slvt_share 0.0045 of standard cells, limit 0.32
  reset_x: PASS                 patched RTL, its synthesis and the ECO netlist
  scan_shift: PASS (16 chains, 810 cycles at scan_clk), round registers held at 0x8000
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 15.3 ps)
  eco_paths: PASS at ss         worst setup +141.7 ps, worst hold +109.7 ps
  eco_paths: PASS at ff         worst setup +372.3 ps, worst hold +49.6 ps
  eco-masks                     M1 to M6 and V1 to V5 changed, V6 to M9 unchanged
  scan_links_case: PASS (the check failed on the bad input)
  scan_shift_case: PASS (the check failed on the bad input)

The lane tables of the ECO layout equal those of R16. Their early and late
margins equal release 1.1's at every pin (runs/lane_table holds release
1.1's, from R14).

DRC coverage
============

The deck judges a draw of 69 of the die's 345 windows in each run. The
release run's own draw passed, and six further draws on the release 1.2 GDS
(make eco-drc-draws, seeds 1, 3, 4, 5, 6 and 10, side by side at two cores
each, 40 to 43 minutes) passed too, each with no marker in a judged rule
(the markers of the rules that stock blocks break, 72,359 to 76,773 a draw,
are not judged, as in release 1.1). The seeds are those that, with the
run's own draw, take every window that holds a wire which the change added
or removed (scripts/eco_windows.py, 23 windows). They were found from the
window clips of release 1.1's draws and of short trial draws on the ECO GDS,
stopped once their clips were written. The map of the seven draws (C a
window with a changed wire, judged; c such a window inside a judged
neighbour's clip):

::

  drc_windows: row 14  ........XXX..XX........
  drc_windows: row 13  .........XX.XXX........
  drc_windows: row 12  X...X....XX.C..........
  drc_windows: row 11  .X...X..XXX.CX.X....X..
  drc_windows: row 10  .XX.XXXX.CCCCXXXX.XXXX.
  drc_windows: row  9  XXXXXXXXXXCCCXXXXXXXCC.
  drc_windows: row  8  XXXXXXXXXXXXXXXXXXXXCCC
  drc_windows: row  7  XXXXXXXXXXXXXXXXXXXXCCC
  drc_windows: row  6  XXXXXXXXXXXXXXXXXXXXCCC
  drc_windows: row  5  .XXXXXXXXXXXXXXXXXXXCCc
  drc_windows: row  4  ..XX.XXXXXXXXXXXXXXXXX.
  drc_windows: row  3  ...X.....XXXXX.XX..X...
  drc_windows: row  2  ...X.....X..XXX.....X.X
  drc_windows: row  1  .........X...XX........
  drc_windows: row  0  ........XXX.XXX........
  drc_windows: 198 of 345 windows judged (57.4%) over 7 draws
  drc_windows: 22 of 23 windows with changed wires judged, 1 inside a judged neighbour's clip
  drc_windows: column 22 row 5: its 3 changed points lie in a judged neighbour's clip
  drc_windows: PASS, every window with a changed wire is judged

Window (22, 5), at the east edge beside the bottom macro row, was taken by
none of the 17 seeds tried nor by the run's own draw. The only changed wire
in it is 0.2 um of eco_q_c1 at x 210.93 to 210.97 um, just past the window
line at 210.75 um. A clip keeps the whole of each cell and wire that reaches
into its window. The clips that the map places at window (21, 5) were
judged in five of the seven draws, and each reaches x 212.6 um or more and
y 59.4 um, so that wire lies inside a judged clip. Two of those clips reach
x 217.8 um and may be window (22, 5) itself, which the map, finding a
window from the centre of its clip, cannot tell. The window is listed as
covered, not as judged in its own right.

Release 1.1 judged again
========================

Files that release 1.1 reads changed after 222b08d: the Makefile, the
include files of tools/ (renamed, with further arguments for the reset and
scan simulations), scripts/drc_windows.py and the reset and scan shift
benches. Its RTL, model, bench, constraints, flow scripts and sign-off
configuration are unchanged. Release 1.1 was therefore judged again by make
signoff from the same clone after the release 1.2 run, with the release
bars. It took 59 minutes, with the DRC draws beside it.

::

  SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run was a release run with nothing left out, the lock and record checks
passed (the dpd_top rows of R14), and every own check passed. Its DEF equals
R14's (md5 63d50007), so every figure of R14 and R15 stands:

::

  clock_report: PASS at ss / ff
  lane_table: PASS at ss / ff
  cell_report: PASS
  reset_x: PASS                 RTL, synthesis and layout netlists, ID 44504416
  scan_shift: PASS (16 chains, 810 cycles at scan_clk)
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 15.3 ps)

CI
==

.ci/run from a fresh clone of fb0d21e with an empty HOME passed in 22
minutes 17 seconds, beside the first part of this run: the bench, mutants
and coverage of release 1.1, the patched bench of release 1.2, the flow to
the routed layout and the ECO on it (scan links checked), the flow gate,
the floorplan check and its faults, the early sign-off, sign-off's layout
checks, equivalence, the SLVT share and the reset and scan simulations.
