.. ----------------------------------------------------------------------------
.. R28-study-1966.rst : placement study of clk_core at 1966.08 MHz
.. ----------------------------------------------------------------------------

===================================================
R28  Speed grade study at 1966.08 MHz, to placement
===================================================

This study asks what release 2.1 needs to run clk_core at 1966.08 MHz
(508.626 ps, four times the 491.52 MS/s fronthaul rate) with clk_cfg at
983.04 MHz (1,017.252 ps), still synchronous 1:2. The function is release
2.1's, taken from the patched copy of the RTL that eco/release-2.1.patch
gives. Every run was synthesized and placed with 4 threads from the files
of commits 0a405dc to 2376517 by the commands below, each into its own
build folder (build/STUDY_NAME, study and study_cuts by default), and
judged at placement with ideal clocks. No clock tree, routing or sign-off
check was run.

::

  make study-place                                                            # R28a
  make study-place STUDY_CUTS=1                                               # R28b
  make study-place STUDY_CUTS=1 STUDY_NAME=study_cuts_o66 CORE_HEIGHT=142.56  # R28c
  make study-place STUDY_CUTS=1 STUDY_NAME=study_cuts_v2                      # R28d

The target copies rtl/, model/ and tb/, applies the release 2.1 patch and,
with STUDY_CUTS=1, the cuts patch of this record
(runs/R28-study-1966-cuts.patch) on top. It writes the study constraints and
a design file for the copy, synthesizes, and runs the floorplan, power grid,
scan swap, global placement, spares and repair with legalization of the
release flow. A further step repairs setup on the placement, and a session
at SS alone reports timing by unit, the SRAM paths and the ports
(reports/study_2_place.rpt and study_2_3_study_repair.rpt with their .paths
files) and draws the picture. Nothing of rtl/, eco/, constraints/ or the
release layouts changes.

Timing below is that of the constraints alone at SS, with 5% OCV and the
specification's uncertainty, on estimated wires. The layout flow's own
figure adds the sign-off margin described in the notes of the tools folder,
which read -377.6 ps on R28a's placement against -110.9 ps by the
constraints. On the six-tap layout that margin read 67 ps more pessimistic
than sign-off, and the constraints alone came within 3 ps of it, so the
constraints alone are the measure here.

.. image:: images/r28_cuts_place.png
   :width: 420

The picture is R28d's repaired placement, the cuts on release 2.0's
outline.

Constraints and settings
========================

The study constraints are made from constraints/dpd_top_func.sdc by
replacing each value that is a period or follows from one. The target
fails if a value is missing from the release file or left in the copy.
The values changed are listed below.

===============================================  ==========  ==========
Value (ps)                                       Release     Study
===============================================  ==========  ==========
clk_core period                                  678.168     508.626
clk_cfg period                                   1,356.336   1,017.252
clk_cfg waveform, falling edge                   678.168     508.626
Lane ports in the layout, period less 150 ps     528.168     358.626
scan_in bound, one clk_core period               678.168     508.626
core_rst_n bound, one clk_core period            678.168     508.626
cfg_rst_n bound, one clk_cfg period              1,356.336   1,017.252
===============================================  ==========  ==========

The port budgets are absolute and stay: west inputs 300 ps, AXI inputs and
outputs 650 ps, the lane window of ±30 ps about the lane clock's falling
edge, which is a same-edge check and does not depend on the period, the
20 ps and 8 ps uncertainty, the 40 ps and 28 ps between the two clocks, 5%
OCV and the SRAM derates. The lane bound in the layout keeps its 130 ps
from the mean clk_core arrival to the pin.

Two settings change with the constraints. Synthesis bounds the registers
behind its carry-propagate adders at 290 ps, which keeps the release's
218 ps under the period (460 ps at 678.168 ps). SLVT logic is allowed at
every layout step, with the flops and clock cells still LVT. The outline
is release 2.0's (die 213.84 x 142.56 um) but for R28c.

Release 2.1 at 1966.08 MHz (R28a)
=================================

The figures below are those of release 2.1's function at the new clock.
The freeze count takes every flop at its scan twin.

======================================  ==========================
Figure                                  R28a
======================================  ==========================
Synthesized cells                       41,566 (7,307 flops)
Cell area at freeze                     6,789.5 um², 67.8% of core
Placed cells, cell area                 47,979, 7,284.6 um²
Setup at placement, WNS and TNS         -110.9 ps, -47,065 ps
Failing endpoints at placement          1,393
Repaired cells, cell area               45,837, 7,189.3 um²
Setup after repair, WNS and TNS         -60.9 ps, -16,541 ps
Failing endpoints after repair          948
SLVT share, placed and repaired         12.70%, 12.73%
SLVT cells and area after repair        5,834, 548.9 um²
======================================  ==========================

Repair took no area: it removed 3,106 buffers, inserted 931 and resized
or changed the threshold of many cells, and the cell area fell by 95 um².
The SLVT share stayed at 12.7%. Synthesis had mapped 28.3% of its cells to
SLVT, and the placement steps before repair had taken that to 12.7%. Repair
stopped with 948 endpoints failing, where its price of area against slack
gave no further step.

Failing endpoints by unit
-------------------------

Every unit whose stages carry a multiplier or a table misses, and the
capture read registers behind the SRAMs miss. The table gives each unit's
endpoints after repair, with the worst slack at placement before repair.

==========  =========  =======  ===========  ==========  ==============
Unit        Endpoints  Failing  TNS (ps)     Worst (ps)  Before repair
==========  =========  =======  ===========  ==========  ==============
u_rotator   1,642      199      -4,058.4     -60.9       -100.2
u_capture   2,580      116      -2,702.0     -56.5       -110.9
u_fir       5,904      463      -7,453.2     -49.9       -84.8
u_horner    2,844      139      -1,921.5     -42.5       -74.0
u_sincos    180        20       -323.4       -38.2       -50.9
u_magsq     572        11       -82.3        -25.2       -34.6
u_input     66         0        0            +54.7       +55.5
u_coef      1,544      0        0            +75.1       +75.1
u_axi       184        0        0            +78.8       +66.1
u_ctrl      333        0        0            +111.0      +117.2
u_round     70         0        0            +147.2      +145.5
ports       75         0        0            +8.4        +6.8
==========  =========  =======  ===========  ==========  ==============

The lanes, reset synchronizers and spare flops have over 130 ps. Endpoints
count every timed pin, the scan enables among them, since the layout leaves
scan_en open.

The slack of all 16,168 endpoints after repair falls in the bins below.

==================  =========
Slack (ps)          Endpoints
==================  =========
-75 to -50          11
-50 to -25          254
-25 to 0            683
0 to 25             729
25 to 50            555
50 to 100           970
100 to 150          1,368
150 to 200          7,779
200 and more        3,819
==================  =========

By stage, the misses sit in the first stage of each multiplier, where the
partial products are reduced to a carry-save pair, and the stage after it
has slack to spare. The stages and their worst slack after repair are
listed below.

=====================  ======================================  ======================
Unit                   Failing stage (worst)                   Next stage
=====================  ======================================  ======================
Multiply-adds          arrays to a pair: gain_3 -42.5,         rows to a pair: +69.4
                       phase_2 -41.9, gain_1 -18.5,            to +112.4
                       gain_2 -13.4, phase_1 -5.4
Multiply-add gain_1    add and saturation, -22.8
Rotator, g times x     products to a pair, -60.9               rounding: +287.0
Rotator, rotation      products to four rows, -49.2;           four rows to a pair:
                       add and saturation, -33.5               +93.7
FIR                    products to seven rows, -49.9;          add: +69.7, output
                       tree to seven rows, -6.4;               register: +308.1
                       tree to a pair, -0.2
Magnitude squared      add and saturation, -25.2               (squares +12.0,
                                                               rows +87.4)
Sine and cosine        table and quadrant select, -38.2        sign: +39.2
Capture readback       SRAM to group register, -56.5           group select: +130.7
=====================  ======================================  ======================

Worst path of each unit
-----------------------

The worst path of each failing unit after repair follows, with the delay
of each stage in ps. The capture SRAM's access is its typical view times
the 1.67 of the slow-corner derate (218 ps times 1.67), an estimate.

.. code-block:: text

   u_rotator.scale_i_sum_q[16]/D, slack -60.9
      73.1  u_horner.x_i_q[139] CLK->QN  (SDFHx1_L)
      12.3  INVx1_SL
      64.6  AO33x2_SL       Booth select
      48.9  AO32x1_L
      36.4  XOR2x2_L
      39.4  FAx1_L  CON
      38.3  FAx1_L  CON
      34.6  FAx1_L  SN
      72.7  XNOR2x2_R
      36.9  XNOR2x1_R
      55.1  FAx1_R  SN
            clock uncertainty -20.0, setup -37.1

   u_capture.group_data_q[0]/D, slack -56.5
     364.1  g_macro[0] clk->rd_out[0]  (fakeram_256x64)
      49.4  AO332x2_SL      half and macro select
      11.4  INVx6_SL
      23.8  INVx8_SL
      40.6  NOR2x2_SL
      15.1  INVx6_SL
            clock uncertainty -20.0, setup -33.7

   u_fir.term_q_row0_q[27]/D, slack -49.9
      61.9  u_fir.z_difference_q[10] CLK->QN  (SDFHx1_L)
      26.8  INVx3_SL        fanout 16
      22.7  INVx1_SL
      36.5  OA22x2_L        Booth select
      38.1  XNOR2x2_L
      79.1  FAx1_L  SN
      66.0  FAx1_L  CON
      28.5  FAx1_L  SN
      38.3  AND2x2_L
      59.6  FAx1_L  SN
      45.7  XNOR2x1_R
            clock uncertainty -20.0, setup -35.4

   u_horner.u_gain_3.low_sum_q[14]/D, slack -42.5
      54.4  u_magsq.marker_q[2] CLK->QN  (SDFHx4_L)
      37.7  INVx2_SL, BUFx6f_SL  (fanout 16)
      74.8  NOR2x1_SL, AO21x2_SL, INVx2_SL   marker select of a3
      32.6  OR2x2_L         partial product
      68.9  FAx1_L  SN
      53.6  FAx1_L  CON
      32.7  FAx1_L  SN
      57.7  FAx1_L  SN
      23.6  INVx1_L
      57.9  FAx1_R  CON, SN
            clock uncertainty -20.0, setup -37.3

   u_sincos.cos_magnitude_q[5]/D, slack -38.2
      57.3  u_sincos.mirror_q[1] CLK->QN  (SDFHx1_L)
     164.4  INVx2_SL, OR2x2_L, OR2x2_L, AND2x2_L, INVx1_L   index decode
     281.8  AO32x1_R, AO32x1_R, AO32x1_L, OR5x1_L, AO32x1_L,
            OR2x2_L, AO32x1_L                    table and quadrant select
            clock uncertainty -20.0, setup -23.5

   u_magsq.u[1]/D, slack -25.2
      71.2  u_magsq.carry_q[13] CLK->QN  (SDFHx1_L)
     280.3  AND2, OA222, OA21, OR4, OA211, OAI21, AOI21, MAJ, FAx1 CON x2
      53.1  XNOR2x2_SL      bit 31, fanout 17
      62.8  INVx1_SL, NAND2x1_SL   saturation select
            clock uncertainty -20.0, setup -41.5

SRAM paths and ports
--------------------

The SRAM read path out of the capture macros binds, since 364 ps of
derated access leaves about 90 ps for the select and the wire to the group
register. The other SRAM paths and the ports have slack, as listed below
for R28a after repair.

==============================================  =========  ================================
Path                                            Slack      Worst endpoint
==============================================  =========  ================================
Capture SRAM read, rd_out to group register     -56.5 ps   u_capture.group_data_q[0]
Coefficient SRAM read, rd_out to bank register  +75.1 ps   u_coef.bank_rdata_q[56]
SRAM write, address and data (83.5 ps setup)    +143.1 ps  u_capture.g_macro[15] addr_in[3]
West inputs (300 ps outside)                    +54.7 ps   u_input.frame, through in_valid
AXI inputs (650 ps outside)                     +78.8 ps   u_axi.arready_q
AXI outputs (650 ps outside)                    +143.9 ps  s_axi_rdata[26]
Lane outputs, layout bound of 130 ps            +8.4 ps    dac_data[12]
==============================================  =========  ================================

Proposal
========

Pipeline cuts
-------------

Each failing stage has a neighbour with slack, so the cuts move register
boundaries within their units and add no stage to the sample path. Where
a stage ends in carry-save rows, the register moves one or two levels of
full adders later, taking the rows at that level, and the next stage
starts with those levels. The logic of each level stays as it was, so every
later register holds the value it held before. The other cuts give the same
values by the cases noted in the table, so the function is unchanged bit
for bit. The latency stays 27 cycles, and the 7 cycles to the limit of 34
stay free. The cuts are listed below with the flops that
each adds in synthesis (R28d against R28a).

==================  ========================================================  ==========  ==========
Unit                Cut                                                       Flops       Latency
==================  ========================================================  ==========  ==========
Multiply-adds       Both partial-product arrays stop at three rows. Their     +296        0
(dpd_mac, five)     last adder level moves into stage 2.
Rotator, g times x  The products stop at four rows. Two levels move into      +276 with   0
                    stage 2.                                                  rotation
Rotator, rotation   The products stop at six rows. One level moves into                   0
                    stage 5.
FIR                 The products stop at four and three rows, the tree at     +1,038      0
                    ten rows in stage 3 and at three rows in stage 4. The
                    last level joins the add in stage 5.
Magnitude squared   The full-scale case I = Q = -32768, the only one that     -4          0
                    sets bit 31, is found from the sample and carried two
                    stages, so the saturation select no longer waits for the
                    sum.
Sine and cosine     The quadrant picks each output's table index in stage 1.  +2          0
                    Stage 2 reads the tables from registers.
Capture readback    The half word is registered beside each macro, one macro  +514        readback
                    of a group is chosen a stage later and one group in a                 +1 cycle
                    third stage.
==================  ========================================================  ==========  ==========

The readback of a capture word takes one more clk_core cycle. The bus
response time is not fixed, within 64 clk_cfg cycles (Sankuru-DPD
interface, section 4.1), so the register map and the bus rules are
unchanged. The magnitude squared gains the two flops of the full-scale case
and loses the six flops of bit 31 of its squares and rows, which nothing
reads now.

SLVT plan
---------

SLVT logic is allowed at every step, with flops and clock cells LVT. On the
cut design (R28d) repair took the SLVT share from 11.7% to 14.8% of the
cells (7,157 cells, 702.4 um²) and the cell area from 8,067.0 um² to
7,993.8 um², against the cap of 32% and 0.34% in release 2.1. The worst path that is
left runs through four RVT full adders of 70 to 107 ps each, which an SLVT
repair can shorten, so the cap leaves room for the closure after the tree.
At TT the kit's SLVT gates leak about 5 nW each, so the share adds well
under 0.1 mW. Faster cells also shorten the hold paths, so hold repair at FF
will need more delay cells than in release 2.1.

Cells and outline
-----------------

The cut design synthesizes to 42,703 cells (9,429 flops), against 39,326 in
release 2.0, and places as 48,309 cells of 7,993.8 um² after repair, before
the clock tree and hold cells. Release 2.0's routed layout holds 3,135 hold
cells and its clock tree on top of what it placed (R20), so the cut design
would land above 51,000 cells, an estimate. Its freeze count is 7,499.4 um²,
which by the rule of the specification (section 11.1: 66% at freeze, 3:2,
whole 2.16 um row steps) gives 66 steps: a core of 213.84 x 142.56 um and a
die of 220.32 x 146.88 um (32,360.6 um², release 1.1's die, 6.2% above
release 2.0). On release 2.0's outline the cut design fills 70.3% at freeze
and 72.5% placed, and the placement's routability estimate passed. R28c
placed the first cuts on the 66-step outline with the same slack as on
release 2.0's (-24.1 ps against -21.9 ps), so the outline is a matter of
area and routing only. Global routing of the middle band was not run.

Power
-----

Power at TT is scaled from release 2.1's 115.6 mW on the bench workload
(R23), of which 76.8 mW is in the SRAMs and 72.0 mW of that the fixed
figure of the limits. The fixed figure stays. The SRAMs' own 4.8 mW and the
38.8 mW of the rest of the block are taken as dynamic power at the same
activity per sample, so they scale with the clock by 4/3. The rest of the
block also scales with its placed cell area, by 1.112 from R28a to R28d.
Its leakage, about 2.4 mW in R14, is scaled with it, which overstates it a
little.

================================  ==========  ==========================
Part                              R23         1966.08 MHz, estimate
================================  ==========  ==========================
SRAMs, fixed figure               72.0 mW     72.0 mW
SRAMs, view                       4.8 mW      6.4 mW
Rest of the block                 38.8 mW     57.5 mW
Block                             115.6 mW    135.9 mW
================================  ==========  ==========================

If the rest of the block scaled with the flop count instead (9,525 placed
flops against 7,395, since the new flops are clocked in every cycle), it
would draw 66.6 mW and the block 145.0 mW. Both lie at or above the
project's goal of 135 mW, which was set for 1474.56 MHz. The figures are
estimates: no power analysis of these layouts was run, and the SRAM part
rests on the typical view.

Cut trials
==========

The cuts were tried at placement in the order below. In R28b the capture
readback chose among the four macros of a group as 64-bit words, and took
the half word in the select stage after it. That path still bound, and
R28d registers the half word beside each macro, as the table of cuts
gives. The patch of each trial is that of the commit named.

=====  =======  ======================  =========  ========  ========  =========  =======  ========
Run    Patch    Outline                 Cell area  WNS       TNS       Failing    SLVT     Latency
                                        repaired   (ps)      (ps)      endpoints
=====  =======  ======================  =========  ========  ========  =========  =======  ========
R28a   none     64 steps, release 2.0   7,189.3    -60.9     -16,541   948        12.73%   27
R28b   b89ebe3  64 steps                7,829.8    -21.9     -816      107        12.40%   27
R28c   b89ebe3  66 steps                7,808.2    -24.1     -737      92         11.63%   27
R28d   2376517  64 steps                7,993.8    -6.7      -6.7      1          14.82%   27
=====  =======  ======================  =========  ========  ========  =========  =======  ========

In R28b the capture read registers were left at -21.9 ps: the 4:1 select of
64-bit words behind 364 ps of access, with two inverters to carry the wire
from the far macro of the group. The FIR tree stage read -20.4 ps through
three RVT full adders, and the rotator's add, the magnitude squared and the
table read -7.8 ps, -6.8 ps and -6.1 ps. With the half word registered
beside each macro in R28d, the SRAM read path read +3.6 ps:

.. code-block:: text

   u_capture.macro_word_q[481]/D, slack +3.6
     364.1  g_macro[15] clk->rd_out[1]  (fakeram_256x64)
      56.8  AO22x2_SL       half select
      23.6  BUFx6f_SL
            clock uncertainty -20.0, setup -32.9

R28d's last failing endpoint is the second stage of the first gain
multiply-add, u_horner.u_gain_3.sum_q[19] at -6.7 ps, through the moved
adder level and three levels of the six-row tree, four RVT full adders in
all. The units' worst slack in R28d is +3.6 ps in the capture, +11.6 ps in
the table, +16.6 ps in the rotator, +17.6 ps in the magnitude squared and
+24.6 ps in the FIR. The ports read +44.1 ps at the west inputs, +89.4 ps
and +147.3 ps at the AXI inputs and outputs, and +22.3 ps at the lanes'
layout bound, and the SRAM writes +157.5 ps.

The cuts reach placed slack within 7 ps of 0 at 508.626 ps, well inside the
study's bound of about 5% of the period, and about 515 ps (1,941 MHz) would
meet at placement. What limits a faster clock is the SRAM read: the derated
access alone is 364 ps, and the select and wire beside the macro take
another 88 ps. That figure rests on the typical-only view and the 1.67
derate of the constraints, so it is an estimate. The multiply-add stages
then follow within a few ps.

Function
========

The release 2.1 bench ran on each cut copy, R28b's and R28d's, in its own
output folder. It passed 16 of 16 items on both, with FIGURE
latency_cycles 27 and one sample a cycle. The target runs the sign-off
command's bench alone, with signoff/dpd_top_eco.toml's design line pointed
at the copy's design file.

::

  make study-bench STUDY_CUTS=1 STUDY_NAME=study_cuts_v2

  PASS  bench        16 of 16 items passed, 70 s
  figures: bench_latency_cycles=27 bench_samples_per_cycle=1

The model needed no change, since no cut moves the latency. R28b's copy gave
the same verdict and figures in 81 s.

Not run
=======

No clock tree, hold repair, routing, extraction or sign-off check was run,
and hold was not judged. Equivalence of the cut copies against the release
2.1 RTL was not run: the cuts are equal by construction, and the bench is
the only check of it here. The bench drives I = Q = -32768, the case of the
magnitude squared cut, in 3% of its random samples and in its full-scale
checks. Mutants, coverage, the scan chains, the lane window at both corners,
static IR drop beyond the placement's own estimate (1.82% and 2.09% on R28d)
and power analysis were not run. The study constraints were seen to stop the
target once, on a copy of the release file without the lane bound. The runs
table does not list R28, since no layout of it went past placement.
