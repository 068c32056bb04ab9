.. ----------------------------------------------------------------------------
.. R24-release-2.1.rst : release run of release 2.1
.. ----------------------------------------------------------------------------

=============================
R24  Release 2.1, release run
=============================

Release 2.1 is commit 27c45c5. From a fresh clone of that commit, with an
empty build folder, the command below rebuilt release 2.0 from synthesis,
made the change of release 2.1 on its routed layout, built the views of
both modes at SS, TT and FF from the ECO layout, and ran the whole sign-off
of signoff/dpd_top_eco.toml with the release bars, then the project's own
checks. It took 63 minutes on 15 cores (8 layout threads, 6 sign-off
cores), with the four further DRC draws of the change running beside the
sign-off from its start.

::

  make signoff-eco THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

Both layouts are those of R23: the release 2.0 DEF has R20's MD5
(442f57aa), and the ECO DEF has R23's (56cc05bd). The command's verdict:

::

  PASS  frozen       12 of 12 items passed, 236 s
  PASS  slack        36 of 36 items passed, 353 s
  PASS  drc          3 of 3 items passed, 2016 s
  PASS  mutants      2 of 2 items passed, 2042 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

report.json gives release true and nothing not run. The record check held
the run to R23's rows of runs/signoff.csv, and the goals (power 115.6 mW,
die 30,485.0 um²) passed.

Own checks
==========

Every own check but one passed on the ECO layout, with the figures of R23:
the clock report and the lane table at SS and FF, the SLVT share, the reset
simulation in three views (ID 44504436, CAP_STATUS 00000000 after the core
reset), the scan shift simulation and the link check on release 2.0's
chain table, the abstract check (largest difference 12.2 ps), the SRAM
paths, the ECO paths (+128.6 ps setup at SS, +36.2 ps hold at FF), the
masks (eleven, M1 to M6 and V1 to V5) and both planted faults of the ECO.

The project's equivalence recipe ended with no answer at its first pass,
which counts as a failure, so make ended with exit 2:

::

  equivalence: FAIL final.v not proved equal to the RTL

The checker's own lines of that pass stand in tools/README.rst. It ran for
132 s, well inside the recipe's search share, and left 372 registers of the
reference unknown, as in the failing pass of R20, while the four DRC draws
held eight cores. The same recipe on the same files passed right after the
run (59 s), and again with twelve busy loops started beside it (51 s), so
the failure was not reproduced by CPU load alone:

::

  equivalence: PASS final.v equal to the RTL, scan_en at 0

Sign-off's own equivalence items (equiv and rtl) passed in the release run.
The recipe's outcome on equal inputs therefore still varies from run to
run, and the README lists it as a known limit. The reference's synthesis
hints, which the checker's job format can take, are not given to it; that
is the next thing to try.

DRC
===

The run's own draw and the draws of seeds 1, 5, 17 and 23 found no marker.
They judged the windows of R23, 169 of 330, among them all 28 windows that
hold a changed wire:

::

  drc_windows: 169 of 330 windows judged (51.2%) over 5 draws
  drc_windows: 28 of 28 windows with changed wires judged, 0 inside a judged neighbour's clip
  drc_windows: PASS, every window with a changed wire is judged

Not run here
============

The patched bench's check against release 2.0's RTL (make eco-bench-case)
joined the own checks after the release commit. It was run on main, where
it found 0 of 12 runs passing, on the ID in every run and on the flags.

Correction of 2026-12-25
========================

The 169 windows that this run's draws judged are those of R23. Run R27
judged 62 more on the same layout with eight further draws, 231 of 330 in
all, and found no marker. The 99 windows left all hold wiring of the
block over the SRAMs and are listed with their reason in
signoff/drc_unjudged/dpd_top_eco.txt.
