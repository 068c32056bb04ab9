.. ----------------------------------------------------------------------------
.. R30-grade-cuts.rst : pipeline cuts of the 1966.08 MHz grade, judged placed
.. ----------------------------------------------------------------------------

=================================================
R30  Pipeline cuts of release 3.0, judged placed
=================================================

The cuts of the placement study (run R28, runs/R28-study-1966-cuts.patch)
were written into rtl/ unit by unit, hardest first, and each unit was judged
at placement until its worst setup slack at SS, with 32 ps more uncertainty
than the constraints give, lay within about 5% of the period (-25 ps). The
32 ps stand for about 20 ps of local skew and 12 ps of clock OCV that the
ideal clocks of a placement leave out (specification, section 15.1). Each
judge run J1 to J7 synthesized the RTL of its commit, placed it on the
66-step outline and repaired setup on the placement, by

::

  make judge BUILD_DIR=build/judge_jN CORE_HEIGHT=142.56 LAYOUT_DONT_USE_CELLS='SDF*_SL' THREADS=4

(flow/place_judge.mk, with SETUP_MARGIN=32 for J5). The report session
(flow/judge_report.tcl) times the repaired placement at SS alone with
scan_en at 0, by unit, and reads the capture read once with ideal clocks
and once with the capture macros' clock 25 ps early, the lead that the
clock tree is to build (design review, DR-27). The locked bench passed
16 of 16 on every unit's commit, with the latency at 27 cycles.

Cuts
====

The cuts move register boundaries inside each unit, so every later
register holds the value that it held before and no stage is added to
the sample path. Beyond the study's patch the units gained the following.

- Multiply-adds: the saturated gain_1 result is named as a quotient
  register, so that synthesis's 290 ps bound builds a carry network
  there, and the stage-1 registers hold only the columns that the three
  rows can set (-128 flops).
- Rotator: the rotated and scaled samples are bounded the same way, and
  the cut registers hold only the columns that their rows can set
  (-117 flops).
- FIR: the final add moved into stage 6, which held only the output
  register, and stage 2 holds only the columns that the product rows can
  set (-390 flops).
- Sine table: two copies of each index register, one for each output
  half, and no axis mux (the index at the quadrant boundary is 0 and its
  table entry is 0).
- Magnitude squared: bit 31 is dropped, since only I = Q = -32768 sets it,
  and that case is carried from the sample.
- Capture readback: as the study's patch, one read register a bit beside
  each macro, then macro and group selects; a read answers one clk_core
  cycle later.

Results
=======

The worst slack of each unit with the margin is given below in ps, and
for the capture read with ideal clocks and with the 25 ps lead. J1 is the
study's patch on the folded RTL and J7 the frozen RTL (commit ca602f8).

==================  =============  =============  =============  =============  =============  ==========
Unit                J1             J2             J3             J4             J7             J7 without
                                                                                               margin
==================  =============  =============  =============  =============  =============  ==========
Horner              -39.0          -1.4           -14.9          +0.5           -7.1           +24.9
Capture read        -41.0 / -16.0  -30.8 / -5.8   -35.3 / -10.3  -35.9 / -10.9  -26.3 / -1.3   +5.7
Rotator             -41.4          -11.6          -24.9          -22.2          -13.9          +18.1
FIR                 -30.3          -6.6           -43.5          -39.9          -14.4          +17.6
Sine table          -33.5          +3.6           -17.7          -23.8          -8.7           +23.3
Magnitude squared   -24.2          -21.3          -20.8          -1.8           +12.9          +44.9
==================  =============  =============  =============  =============  =============  ==========

The judge is noisy. The first stage of each multiplier moves by about
25 ps between nearly equal netlists (J4 and J7 differ in two register names
and read the FIR at -39.9 and -14.4 ps), because its repair aims at the
constraints alone and leaves every path above 0 without the margin as it
is. With repair aimed at the same 32 ps (J5) every datapath unit read 0 or
better, at 17.8% SLVT against 14.4%. J7 failed 101 endpoints with the
margin (FIR 33, Horner 10, capture 10, rotator 9, sine table 3) and none
without it, apart from the 36 lane ports, whose 130 ps bound of the
placement is the layout's own.

The frozen RTL synthesizes to 42,901 cells with 8,969 flops, 7,342.2 um² at
freeze with every flop at its scan twin (make area-report), against
43,066 cells and 7,510.6 um² with the study's patch alone. With the 18
macros that needs 66 row steps at 66% (65.5%): a core of 213.84 x 142.56 um
and a die of 220.32 x 146.88 um, the locked ceiling of 32,360.6 um². The
J7 placement held 47,241 cells, 9,024 flops and 7,798.9 um² after repair,
at 14.4% SLVT.

Not run here: the clock tree, routing, hold and any equivalence proof.
The read registers stood up to 70 um from their macros in J7, which the
layout now prevents (run R32).
