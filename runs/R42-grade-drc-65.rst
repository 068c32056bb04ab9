.. ----------------------------------------------------------------------------
.. R42-grade-drc-65.rst : DRC draws over release 3.1's die
.. ----------------------------------------------------------------------------

=========================================
R42  DRC draws over release 3.1's die
=========================================

Sign-off's deck runs on a sample of the die's windows, 66 a draw of the
330 (22 x 15) on release 3.1's die. Every window holds the block's own
wiring (make drc-draws' wired map: 330 of 330, 200 of them over an SRAM).
Eight further draws (seeds 1 to 8) ran on the GDS of run R40, which
equals release 3.1's (run R41), from the files of 70be2a6 by

::

  make -j4 drc-unjudged-list DRC_CORES=2

and took 31 to 34 minutes each, four side by side. With the release's own
draw they judged 195 windows (59.1%) and found no marker in any rule that
sign-off judges.

::

  seed 1: PASS  drc          3 of 3 items passed, 1889 s
  seed 8: PASS  drc          3 of 3 items passed, 1992 s
  drc_windows: 195 of 330 windows judged (59.1%) over 9 draws
  drc_windows: 195 of 330 wired windows judged, 135 listed with a reason
  drc_windows: PASS, every window with the block's wiring is judged or
  listed with a reason

The 135 windows that no draw took are listed in
signoff/drc_unjudged/dpd_top_1966.txt (written by
scripts/drc_unjudged_list.py): 132 over an SRAM and 3 beside the macros
over none (column 0 row 5, column 9 row 1, column 20 row 5). The map's
planted faults (a clip off the die's grid, a window dropped from the list)
both failed as they should. The list of release 3.0's die (345 windows)
is replaced, since release 3.0 builds from its own commit.

Not done: judging every window would take many more draws, since a draw
takes a window over an SRAM about one time in twenty to sixty.
