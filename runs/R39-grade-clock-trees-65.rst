.. ----------------------------------------------------------------------------
.. R39-grade-clock-trees-65.rst : clock-tree trials of release 3.1
.. ----------------------------------------------------------------------------

=====================================================
R39  Clock-tree trials of release 3.1 on 65 row steps
=====================================================

The clock tree of dpd_top_1966 was rebuilt on the 65-step outline (core
210.60 x 140.40 um, die 217.08 x 144.72 um). Runs R39a to R39f took release
3.0's netlist (43,172 cells) from one placement through the tree and its
repair (make cts, THREADS=2 or 3) and were judged at the tree stage by make
stage-layout, clock-report, hold-report and macro-paths. R39a ran from the
files of commit 3db5380, and R39b to R39f from the scripts that commits
3047235 to 36e1fb9 hold, with the settings of the table given on make's
command line. Run R39g took release 3.1's RTL through the whole flow to the
final layout with three and four threads, from the files of commit 7dd6beb. Figures are the flow's estimate of the placed wires, so they are
tree-stage figures, not sign-off ones.

.. image:: images/r39_final.png
   :width: 480

The picture is R39g's routed layout. Each capture macro's half select
stands in its pin channel, and the read select's wiring runs from the
channels into the middle band.

1  West inputs
==============

The flow gate of release 3.0 read hold at FF -0.3 ps from in_data[28] to
u_input.data_q[28]. Two causes were found.

The 34 registers of u_input hung below a trunk of about 87 um from the die
centre to the west edge (clkbuf_1_0_0_clk_core to clkbuf_3_0__f_clk_core,
a BUFx24 driving six loads). That stage is mostly wire, whose delay does
not grow from FF to SS as cell delay does: it read 51.2 ps at SS against
35.8 ps at FF (1.43 times), where the tree's mean grows 1.67 times. The
tree builder balances one corner, so the registers arrived after the mean
by a different amount at each corner.

===========================  ==========  ==========
u_input against the mean     SS (ps)     FF (ps)
===========================  ==========  ==========
R32b, tree stage             +6.2        +9.3
R32b, routed and extracted   +5.3        +8.9
===========================  ==========  ==========

Each picosecond late at FF must be bought back with delay cells, which cost
about 1.5 times as much at SS (HB4xp67 33.9 ps at FF, 51.2 ps at SS), so
the 300 ps budget at SS and the hold at FF met with 0.6 and -0.3 ps.

The second cause is in the flow's reading. The port budgets count from the
register nearest the mean arrival, chosen when the constraints are read,
and every stage after the tree read them before any parasitics. On R32b's
final layout the flow's register (u_horner.u_gain_2.carry_q[12]) lay 2.6 ps
before the mean at SS and 1.7 ps before it at FF once the extraction was in,
where sign-off, which reads the constraints after extraction, took one at
the mean. Read again on the extraction, the same layout reads hold at FF
+2.2 ps (it read -0.3) and setup at SS +0.3 ps (0.6).

Fixes: stages after the tree estimate the placed wires before reading the
constraints, and global routing, the ECO and the final report read them
again on their own wires (commit 3047235). The registers of the in_*
ports take a clock leaf of their own, tried on the two nearest tree nets of
every depth in every leaf size and kept where the worse corner lies nearest
the mean (commit 2ae69b6).

2  Trials with release 3.0's netlist
====================================

R39a is release 3.0's flow on the new outline (commit 3db5380). R39b adds
the register means taken after each SRAM group and the input leaf, R39c to
R39f the capture root (CLOCK_CAPTURE_ROOT) and the leads. The table gives
the clock report's skew and insertion with the SRAM pins, the hold cells
by endpoint class, and the flow's setup after repair. The trials used one
placement (69.7% placed), so the differences are the tree's.

======  =====  ====  ====  ===========  ===========  =====  ======  ======  ======
Run     Root   Lead  Bank  Skew SS/FF   Insert SS    Hold   Hold    Setup   u_input
               (ps)  (ps)  (ps)         (ps)         cells  at      SS      SS/FF
                                                            SRAMs   (ps)    (ps)
======  =====  ====  ====  ===========  ===========  =====  ======  ======  ======
R39a    no     35    0     58.5 / 39.5  249.9        869    410     +1.6    +2.3/+2.6
R39b    no     35    0     62.0 / 40.0  253.5        938    466     +6.0    +3.6/+3.8
R39c    no     0     0     34.3 / 27.0  247.5        1,946  1,426   +0.5    +2.8/+2.5
R39d    yes    0     0     22.0 / 21.9  246.5        2,197  1,629   +6.5    +0.3/+1.8
R39e    yes    35    0     51.6 / 38.7  246.8        974    624     +7.4    -0.1/+1.3
R39f    yes    35    35    52.7 / 40.9  246.2        863    538     +8.5    +4.3/+3.7
======  =====  ====  ====  ===========  ===========  =====  ======  ======  ======

In R39a the coefficient banks and the lanes were aimed at the register
means before the SRAM feeds joined, which the feeds then moved from 210.4
to 227.2 ps at SS, so both arrived early. R39b aims them at the means after
each group. The lanes then lie within 2.6 ps of the mean and the flop spread
at SS falls from 32.8 to 26.9 ps, but the banks reach the mean and take
their own hold cells, and the skew with the SRAM pins rises.

The capture root is the trial that followed R32 (47.1 against 52.4 ps) and
had no record. The four capture feeds, which tapped the register tree at its
top net in most runs, hang on a chain of up to three buffers at the core
centre fed from the port. With the capture lead it lowers the skew at SS
from 62.0 to 51.6 ps (R39b, R39e), without it from 34.3 to 22.0 ps (R39c,
R39d). It is taken.

Without the capture lead the skew falls by about 30 ps, but the write pins
of the capture macros, whose 50 ps hold the early clock meets in part, take
about 1,000 more hold cells (R39c, R39d against R39b, R39e; 84 um2 and about
1.2 mW at TT), while the write setup at SS moves by 4 ps at most (+41.6 to
+50.5 ps in all four). The lead was kept for the write side, and the
coefficient banks took one of their own (R39f: 86 fewer hold cells, 1.1 ps
more skew).

3  Release 3.1's RTL
====================

R39g took release 3.1's RTL (synthesis 42,459 cells, 6,531.7 um2, 8,264
flops; 7,134.2 um2 with scan flops at the floorplan, 66.9% of the core).
The half select of each capture macro stands in its pin channel, and the
clock tree finds the one read register, select_data_q, by tracing rd_out
from every capture macro. With the leads of R39f the SRAM pins arrived 36
ps before the register mean, and the skew of the tree stage read 61.2 ps
at SS in the flow's report. The leads were lowered to 25 ps (least 15 ps in
the clock report), which the two-cycle read allows.

The table gives R39g at the tree stage (the checks) and on the routed
layout (the flow's report with the extraction, and the clock report).

==============================  ===============  ===============
Figure                          Tree stage       Routed
==============================  ===============  ===============
Skew SS / FF, SRAM pins (ps)    37.0 / 28.6      40.5 / 28.2
Insertion SS / FF (ps)          223.1 / 132.5    219.0 / 128.3
Least capture lead SS (ps)      21.9             22.3
Setup SS, hold FF (flow, ps)    +8.4 / +5.3      +6.9 / +5.0
u_input offset SS / FF (ps)     +1.9 / +2.2      +0.1 / +1.5
West inputs setup SS (ps)       +10.7            +6.9
West inputs hold FF (ps)        +5.6             +5.7
Hold cells, all / SRAM pins     1,324 / 930      1,815 / 1,012
SLVT share                      11.8%            11.7%
==============================  ===============  ===============

Global routing left 4 gcell edges over the capacity kept for detailed
routing, which ended with 0 violations, so the ECO was not needed. The
final layout holds 49,379 cells of 8,082.5 um2 at 70.6% of the core. The
flow gate passed every row, the two rows of release 3.0 included (hold at
FF +5.0 ps, 0.0 ps of TNS). The clock report traced rd_out of each of the
16 capture macros to the 32 bits of select_data_q, and read the two-cycle
read at SS with +158 ps or more of setup. Its planted cases failed as they
should: the heavy leaf on skew, the least lead raised to 70 ps on the
capture lead, and an SRAM gate's net on its transition, which needed 80
times its wire (at 30 times it read 141.9 ps, inside the 227 ps limit,
and the case failed until the factor was raised).

The lower lead takes more hold cells at the SRAM pins than R39f (930
against 538 at the tree stage), which is the price of the skew. Routed,
the layout holds 1,012 hold cells at SRAM pins against release 3.0's 722,
and 590 at flop D pins and 149 at scan SI against 767 and 158.

4  Floorplan
============

The floorplan check passed every item on R39a's placement with the chains
of its tree stage: start 66.0%, placed 69.7%, die 217.080 x 144.720 um
(3:2), no cell in a macro halo, 225 ports on their sides, 8 facing capture
pairs across 8.0 um channels, 16 chains holding 9,025 scan flops, signals on
M2 to M7, 48 spare clusters. Each planted floorplan fault was caught on it.
The middle band lies between 46.2 and 98.5 um, 52.4 um high, and the bank
stands 13.77 um from each capture group. R39g's placement passed every item
as well, with the 16 chains of its routed layout (8,360 scan flops, 69.8%
placed).

5  Not run
==========

Runs R39a to R39f were not routed. No layout of this record was signed
off, and the lane table, the scan and reset simulations, equivalence and
the hold report's power of the routed layout were not run.
The input leaf holds the registers within 4.5 ps of the mean at both corners
in every trial, not closer, because a leaf buffer's size steps are of that
order. The SLVT share after repair read 22.2% in R39a, over the plan's 20%.
