.. ----------------------------------------------------------------------------
.. R27-drc-over-srams.rst : DRC draws over the SRAM windows of releases 2.0 and 2.1
.. ----------------------------------------------------------------------------

==========================================
R27  DRC windows over the SRAMs
==========================================

The DRC deck judges a draw of 66 of the die's 330 windows in each run
(22 x 15 windows of 9.72 x 9.50 um), and each --seed draws another 66. The
records of R21 and R23 left the windows that no draw took unjudged on the
ground that each holds part of an SRAM, which the deck takes as a black box.
This run counted the block's own wiring in every window of the deck's grid
from the routed DEF of each release (scripts/wired_windows.py, make
drc-wired): the wires and vias of the signal and special nets on M1 to M7
and V1 to V6, without the SRAM's own shapes. Every window holds some, in
both releases:

::

  wired_windows: build/dpd_top/final.def: 55273 nets, 18 macros, 22 x 15 windows
  wired_windows: 330 windows hold the block's wiring, 0 only a macro, 0 neither
  wired_windows: build/dpd_top_eco/final.def: 55300 nets, 18 macros, 22 x 15 windows
  wired_windows: 330 windows hold the block's wiring, 0 only a macro, 0 neither

The table below sorts the windows by the share of their area that the SRAMs
cover. Each of the 48 windows that lie wholly over an SRAM holds at least
352 shapes of the power grid (straps and via stacks of M4 to M7) and at
least 8 of signal wiring routed over the macro. The GDS agrees: its
top-level wires and via cells, with the standard cells and SRAMs left out,
reach exactly the same layers as the DEF in every window of both layouts.

=================  =======  =========  ==============  ==============
SRAM cover         Windows  Wired      Unjudged, 2.0   Unjudged, 2.1
=================  =======  =========  ==============  ==============
none                   130      130                0               5
under 50%               44       44               32              33
50 to 99%              108      108               75              82
all                     48       48               39              41
total                  330      330              146             161
=================  =======  =========  ==============  ==============

So no window of either layout holds only a macro, and the 146 windows of
release 2.0 and 161 of release 2.1 that no draw had judged all hold wiring
of the block. The map (scripts/drc_windows.py) now fails on a wired window
that no draw took unless signoff/drc_unjudged/NAME.txt lists it with a
reason, and on a listed window that a draw took. Its planted case (make
drc-unlisted-case) drops the first window from the list and maps the run's
own draw, and is seen to fail naming that window.

Probes and weighting
====================

As in R22, each probe started a draw with its own --seed and --out, read the
windows of its clips once they were cut (about two minutes in) and stopped
it. Seeds 1 to 17 and the odd seeds from 33 to 105 were probed on the
release 2.0 GDS, and seeds 1 to 32 and 101 (R22) and the even seeds from 34
to 106 on the release 2.1 GDS, seeds 1 to 106 in all. A seed takes the
same windows on both layouts, but for seed 13, which takes column 1 row 6 on
release 2.0 and column 13 row 9, a window with a changed wire, on release
2.1. Every draw of this run took exactly the windows of its probe, as seed
1 of R21 does.

Sign-off's help says only that a die of over 36 windows is checked on 36 of
them or a fifth. The probes show how the draw weighs the windows: the share
of draws that take a window follows the number of wiring shapes in it
(correlation 0.98 over the 330 windows), so the standard-cell band is taken
in about two draws of five and a window over an SRAM in one of twenty to
sixty:

=================  =======  =====================  ================
SRAM cover         Windows  Share of draws, mean   In no probe
=================  =======  =====================  ================
none                   130  43.8%                  0
under 50%               44  6.5%                   0
50 to 99%              108  5.0%                   4
all                     48  1.7%                   7
=================  =======  =====================  ================

A draw therefore takes about nine windows over the SRAMs, most of them
already judged, so eight further draws cannot take the 146 or 161 windows
left, and 11 windows lie in none of the 106 probes. The further draws were
chosen from the probes in four batches as the probes went on, each batch
the seeds that took the most windows not yet judged. The four seeds of the
last two batches of each layout take as many windows as the best four of
the probes then known (20 and 24). With all 106 probes known, the best
eight of the 40 strongest would have left 90 and 97 windows, against 92 and
99.

Draws
=====

The draws ran four at a time at two cores each, two of each layout, with
one probe at a time beside them in the first three batches. Release 2.0's
were started with make drc-draws, and release 2.1's with the make line that
make eco-drc-draws runs, each with DRC_RUN naming the batch's two seeds and
with -o on the final DEFs (and on the changed points of release 2.1), so
that no layout step could start:

::

  make drc-draws -o build/dpd_top/final.def DRC_RUN="52 84" DRC_JOBS=4
  make ECO_METAL=1 BUILD_DIR=build/dpd_top_eco DESIGN_JSON=eco/design.json \
      CHECK_DIR=build/checks_eco SIGNOFF_CONFIG=signoff/dpd_top_eco.toml \
      -o build/dpd_top/final.def -o build/dpd_top_eco/final.def \
      -o build/dpd_top_eco/changed_points.txt drc-draws DRC_RUN="25 83" DRC_JOBS=4

Each draw took exactly the windows of its probe, and the draws of all four
batches found no marker in a judged rule (drc_violations 0 in each report):

=====  =======  ====  =======  ========  ===========
Batch  Started  Seed  Layout   Time (s)  New windows
=====  =======  ====  =======  ========  ===========
1      04:13    19    2.0         1,846           10
1      04:13    44    2.0         1,869            9
1      04:13    4     2.1         1,808           13
1      04:13    30    2.1         1,872           10
2      04:51    45    2.0         2,213            8
2      04:51    46    2.0         2,146            7
2      04:51    19    2.1         2,260            8
2      04:51    2     2.1         2,313            7
3      05:30    24    2.0         1,960            5
3      05:30    25    2.0         1,877            5
3      05:30    28    2.1         1,872            7
3      05:30    46    2.1         1,840            6
4      06:04    52    2.0         2,226            5
4      06:04    84    2.0         2,243            5
4      06:04    25    2.1         2,224            5
4      06:04    83    2.1         2,263            6
=====  =======  ====  =======  ========  ===========

Maps
====

The maps of the make runs of batch 4 take all draws of each layout, 15 of
release 2.0 and 13 of release 2.1, with the committed reason lists (X
judged, w wired and listed with its reason, C changed and judged), and both
planted cases of each run failed as they must. Release 2.0:

::

  drc_windows: row 14  wwwXXwwXwXXwXwXXXXwXwX
  drc_windows: row 13  XwwwXwXwwXXwXwXXwwwXww
  drc_windows: row 12  wwwwwwXwXXwwXXXwwXwwXw
  drc_windows: row 11  wXXXwXXwXXXXXwwXXwXwXX
  drc_windows: row 10  wXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  9  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  8  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  7  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  6  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  5  XXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  4  wXXXXXXXXXXXXXXXXXXXXX
  drc_windows: row  3  XwwXwXwwwXwXXwwXXwXXXw
  drc_windows: row  2  wwXXwXwXwXXwXwXXwwwXwX
  drc_windows: row  1  wwXXXwwXXXwXXwXXXwwwww
  drc_windows: row  0  wwwwwXwXwXXwXwwXwXXXww
  drc_windows: 238 of 330 windows judged (72.1%) over 15 draws
  drc_windows: 238 of 330 wired windows judged, 92 listed with a reason
  drc_windows: PASS, every window with the block's wiring is judged or listed with a reason

Release 2.1:

::

  drc_windows: row 14  wXwXXwXXXXwXXwXXXXwwww
  drc_windows: row 13  XwXwXwXXwXXwXwXXwwwXww
  drc_windows: row 12  wwwwwXXwwXwwXwwwwwwwXw
  drc_windows: row 11  wXXXwXwwXXXXCwwwXXwwXX
  drc_windows: row 10  wXXXXXXwXCCCCXXXXXXXXX
  drc_windows: row  9  XXXXXXXXXCCCCCCCCCCCCX
  drc_windows: row  8  XXXXXXXXXCXXXXXXCXXCCX
  drc_windows: row  7  XXXXXXXXXXXXXXXXCCCCCX
  drc_windows: row  6  XXXXXXXXXXXXXXXXXXXCXX
  drc_windows: row  5  XXXXXXXXXXXXXXXXXXXCXX
  drc_windows: row  4  wwXXXXXXXXXXXXXXXXXXXw
  drc_windows: row  3  wXwXXXXwwXwXXwwXXwXXww
  drc_windows: row  2  wwwXwwwwwXwXXwXwwwwXww
  drc_windows: row  1  wXXXwwwXXXwwXwXXXwwwww
  drc_windows: row  0  wwwwwXwXwXXwXwXXXXXXXw
  drc_windows: 231 of 330 windows judged (70.0%) over 13 draws
  drc_windows: 28 of 28 windows with changed wires judged, 0 inside a judged neighbour's clip
  drc_windows: 231 of 330 wired windows judged, 99 listed with a reason
  drc_windows: PASS, every window with the block's wiring is judged or listed with a reason

Against the records of R21 and R23:

===============================  ============  ============  ============  ============
Figure                           2.0, R21      2.0, R27      2.1, R23      2.1, R27
===============================  ============  ============  ============  ============
Draws (the run's own and more)   7             15            5             13
Windows judged                   184 (55.8%)   238 (72.1%)   169 (51.2%)   231 (70.0%)
Windows wholly over an SRAM      9 of 48       19 of 48      7 of 48       19 of 48
Windows with changed wires       n/a           n/a           28 of 28      28 of 28
Wired windows not judged         146           92            161           99
Markers in judged rules          0             0             0             0
===============================  ============  ============  ============  ============

Windows left
============

The 92 windows of release 2.0 and 99 of release 2.1 that the eight further
draws leave all lie over an SRAM: 29 wholly, 47 (51) over half or more, and
16 (19) less than half. Each holds the grid's straps and vias and some signal
wiring on M4 to M7, like the judged windows over the SRAMs, which found no
marker. The deck's draw takes each of them in about one draw of twenty to
sixty, and 10 of them (in each layout) in none of the 106 probes. At the
five new windows a draw of the last batches, judging them all would take at
least 18 more draws of each layout, chosen from far more probes. Each stands in
signoff/drc_unjudged/dpd_top.txt or dpd_top_eco.txt with the SRAM that it
lies over and the probed draws, if any, that take it.

Reused draws
============

The maps take the draws that were already made, which read the same layout:

- Release 2.0: R20's whole-run draw (GDS 3d7d2a3e), which takes the same
  windows as R21's, and R21's seeds 1 to 6 (GDS 1f2558bb). The GDS files
  differ only in the dates of their library and cell records: with those
  set to zero, both give SHA-256 68fc476e, as does the file that the
  further draws read (1b88ab60). The map prints the GDS of each draw from
  its report.
- Release 2.1: R23's whole-run draw and seeds 1, 5, 17 and 23, all on the
  GDS that the further draws read (520bf566).

Rerunning them would have taken ten draws, three batches, for the same
windows, since a seed takes the same windows on the same layout.

Failed and not run
==================

The first start of seeds 19 and 30 on release 2.0 came from a dry run of
make drc-draws, which runs the whole recipe since the recipe calls make.
Both ended in ERROR after 1,245 s when the disk filled with the clips of
the probes (about 600 MB each), and their folders were removed. The clips
of each later probe were removed once read. An accidental make -p, which also builds
the default goal, streamed the release 2.0 GDS again from the same DEF
(1b88ab60, content equal as above) and drew its picture again; no layout
step ran.

Not run: draws beyond the eight further ones of each layout, so 92 windows
of release 2.0 and 99 of release 2.1 stay unjudged and are listed with
their reasons. The whole-run draws and the reused seeds were not run again,
and no draw judged one layout's windows for the other, although a seed
takes the same windows on both and most windows are equal between them.
