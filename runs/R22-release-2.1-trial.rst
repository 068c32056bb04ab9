.. ----------------------------------------------------------------------------
.. R22-release-2.1-trial.rst : first layouts of the release 2.1 ECO
.. ----------------------------------------------------------------------------

==========================================
R22  Release 2.1 ECO, trial layouts
==========================================

Release 2.1 adds the clip flags clip_i and clip_q to CAP_STATUS and reads ID
version 3 (Sankuru-DPD specification, section 19). It is made as a
metal-only ECO on the routed release 2.0 layout, whose DEF make rebuilt
with the MD5 of R20 and R21 (442f57aa). These trials tried the spare
mapping on that layout and asked whether sign-off's equivalence and the
project's recipe match the taken spare flops to the registers of the RTL
patch, before the mapping was fixed. The trial took the whole mapping of
four flops at once, since the flop row of the spare script and the mapping
were written together. The ECO steps take about two minutes.

::

  make eco THREADS=8
  make eco-checks ECO_CHECK=eco-paths
  make eco-checks ECO_CHECK=equivalence
  signoff run signoff/dpd_top_eco.toml -j 6 --out build/signoff/eco21_r22

The last sign-off was made from the files of commit 5f3dc6a, whose patch
held the RTL part alone. The bench-based items therefore ran the release
2.0 bench on the patched RTL.

First mapping
=============

The first mapping took the existing clear net of the triggered flag
(NOT rst AND NOT start_accept, an AND2x6 with 28 loads) as the clear term of
both flags, and moved the hold cell of read bit 4 onto the new OR term. Both
source nets carry wiring on M7, and the scratch route rebuilds every changed
net on M2 to M4, so the frozen-layout check failed on the held layers:

::

  FAIL  frozen       10 of 12 items passed, 231 s
          fail layer/V6: 2 changes: _45202_ (VIA67 gone from 108.176 106.192), _45835_ (VIA67 gone from 93.712 90.576)
          fail layer/M7: 2 changes: _45202_ (VIA67 gone from 108.176 106.192), _45835_ (VIA67 gone from 93.712 90.576)

The mapping was changed so that no source net has wiring on M7. The flags
build their own clear term from the not-in-reset net and the inverted start
(a NAND2, then an AOI21 and an AOI22 for each flag), and bit 4 takes its new
term behind its hold cell (the load row with ! moves the D pin itself). The
second layout has 27 spare gates and four spare flops in clusters c15, c43,
c38, c19 and c20, and 52 changed nets, 27 of them new, routed in 8 s with
no router violation.

Equivalence
===========

Both checks matched the spare flops under their spare names, so no flop is
renamed and the chain table stays release 2.0's (Sankuru-DPD design review,
DR-25):

::

  PASS  equiv        6 of 6 items passed, 189 s
  PASS  rtl          6 of 6 items passed, 235 s
  equivalence: PASS final.v equal to the RTL, scan_en at 0

Legs
====

The worst setup at SS and hold at FF through each new net and into each
taken flop's D pin, on extracted parasitics, one corner a session:

==========================================  ============  ===========
Leg                                         Setup at SS   Hold at FF
==========================================  ============  ===========
y_i, y_q registers to the saturation flops  +290.9 ps     +76.1 ps
rounding registers and enable to clip_i_q   +159.6 ps     +44.1 ps
rounding registers and enable to clip_q_q   +128.6 ps     +45.2 ps
flag to its own D                           +439.2 ps     +48.3 ps
reset and start to the flags                +309.0 ps     +85.7 ps
flag to read bits 5 and 6                   +260.3 ps     +36.2 ps
ID term to read bit 4                       +196.7 ps     +79.2 ps
==========================================  ============  ===========

The flow's own final report, which times both corners in one session, read
the clip_q leg at -8.0 ps (R20's layout: +11.3 ps) with longer delays in
every stage (the AND5 of the -32768 detect 89.8 ps against 75.9 ps, the
arrival at the flag 821.8 ps against 685.3 ps). This is the mixed-corner
effect noted for the SRAM paths in R11. Sign-off's slack item passed with
the same worst setup and hold as R20, which are lane and port paths.

Masks and DRC
=============

With every metal and via layer named held, the frozen-layout check fails
on M1 to M6 and V1 to V5, eleven masks, the budget of section 19.5. The
changes on V4 to M6 come from old wiring of seven source nets with M5 or M6
segments (the saturation select buffers, the CAP_STATUS decode, the
not-in-reset net and the old term of read bit 6), which the scratch route
rebuilds lower:

::

  fail layer/V4: 7 changes
  fail layer/M5: 7 changes
  fail layer/V5: 3 changes
  fail layer/M6: 3 changes

The changed wires lie in 28 of the 330 windows of the deck's grid. The
run's own draw takes 9 of them. The windows of seeds 1 to 32 were read from
draws stopped once their clips were written, and seeds 1, 5, 17 and 23 take
the other 19, window (10, 10) only with seed 23. The DRC item of the trial
passed on its own draw.

Results
=======

The sign-off of the trial, from the files of 5f3dc6a:

::

  SIGNOFF FAIL dpd_top_eco (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record

Every failure is the release 2.0 bench run on the patched RTL, which the
patch did not yet change:

::

  ERROR cycle 85: ID reads 44504436, expected 44504426

Against R20's sign-off:

=============================  ============  ============
Figure                         R20           R22
=============================  ============  ============
Cells added, removed, resized  n/a           0, 0, 0
Cells moved                    n/a           0
Nets rerouted                  n/a           52
Registers (synthesis)          7,303         7,307
Wire length                    342,320 um    342,829 um
Vias                           441,748       442,021
Setup, worst (SS)              +5.5 ps       +5.5 ps
Hold, worst (SS)               +5.4 ps       +5.4 ps
clk_core skew                  22.9 ps       22.9 ps
Timed endpoints                32,258        32,266
=============================  ============  ============

Not run here: the patched bench (added in 2f4c9df, then passing lock,
design and bench 16 of 16), power and IR drop on its workload, the views
and the project's own checks other than the ECO paths and equivalence. The
recorded run R23 runs them all.
