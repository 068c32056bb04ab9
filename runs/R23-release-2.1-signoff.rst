.. ----------------------------------------------------------------------------
.. R23-release-2.1-signoff.rst : recorded sign-off of the release 2.1 ECO
.. ----------------------------------------------------------------------------

================================================
R23  Release 2.1 ECO, signed off and recorded
================================================

Release 2.1 adds the clip flags clip_i and clip_q to CAP_STATUS bits 5 and 6
and reads ID 0x44504436 (Sankuru-DPD specification, section 19). From the
files of commit 6beec21 the command below rebuilt release 2.0 from
synthesis, applied eco/release-2.1.patch to a copy of the RTL, model and
bench, synthesized that copy as the reference for equivalence, made the
change on the routed release 2.0 database with four spare flops and 27
spare gates, built the views of both modes at SS, TT and FF from the ECO
layout, and ran the whole sign-off of signoff/dpd_top_eco.toml with
--record and then the project's own checks. It took 53 minutes on 15 cores
(8 layout threads, 6 sign-off cores).

::

  make signoff-eco THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record

The release 2.0 layout that it rebuilt is R20's: its DEF has the same MD5
(442f57aa). The ECO layout, and the changed nets over the whole die (spare
cells of the change green, wires of the changed nets blue on M2, orange on
M3 and red on M4, all other wires of M2 to M4 grey):

.. image:: images/r23_final.png
   :width: 450

.. image:: images/r23_eco_die.png
   :width: 450

Close views of the two ends: the clip terms in c15 and c43 beside the
rounding registers (x 180 to 206 um, y 48 to 84 um), and the flags in c38
and the read bits in c19 and c20 (x 86 to 126 um, y 80 to 110 um), joined
by the two clip wires across the middle band:

.. image:: images/r23_eco_round.png
   :width: 450

.. image:: images/r23_eco_flags.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen-layout check passed with no cell added, removed, resized or
moved, 52 nets rerouted and V6 to M9 held. runs/signoff.csv now holds the
dpd_top_eco rows of this run in place of release 1.2's (R16), next to the
dpd_top rows of R20.

Own checks
==========

Every own check passed on the ECO layout, each planted fault was caught,
and make signoff-eco ended with exit 0:

::

  clock_report: PASS at ss
  clock_report: PASS at ff
  lane_table: PASS at ss
  lane_table: PASS at ff
  cell_report: PASS
  reset_x: PASS (every output known after release)
  scan_shift: PASS (16 chains, 744 cycles at scan_clk)
  scan_links: PASS (final.def against scan_chains.tsv)
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 12.2 ps)
  eco_paths: PASS at ss
  eco_paths: PASS at ff
  scan_links_case: PASS (the check failed on the bad input)
  eco_spares_case: PASS (the check failed on the bad input)

The reset simulation read ID 0x44504436 and CAP_STATUS 0 after the core
reset in the RTL, the synthesized netlist and the layout netlist. The scan
shift simulation and the link check read release 2.0's chain table, in
which the four taken flops keep their places. The worst new paths:

::

  eco_paths: corner ss worst setup  +128.6 ps through eco_q_low_n
  eco_paths: corner ss worst hold    +83.1 ps through eco_rd5_flag
  eco_paths: corner ff worst setup  +379.5 ps through eco_q_low_n
  eco_paths: corner ff worst hold    +36.2 ps through eco_rd5_flag

The lane tables of the ECO layout are in runs/lane_table (eco_lane_table_ss
and eco_lane_table_ff). The lane 0 clock arrives 0.1 ps later at SS than
in release 2.0, and every window figure is unchanged.

Spare usage
===========

The ECO script's table of the cells that it took (5_1_patch.rpt), with the
new net that each drives, its half-perimeter from placement and its
inputs. A flop row gives its QN net, which keeps its scan link, and its new
D net. The function of each row is given in eco/spare_map.tsv and in the
specification, section 19.7. The scan link check after the edit read
``scan_links: 7407 links in 16 chains, 0 faults``.

::

  cell                   cluster      net             hpwl_um  inputs
  spare_c15_nand2x1_0    c15          eco_i_low_n         0.7  A=_08982_ B=_08985_
  spare_c15_nor2x1_0     c15          eco_i_min           1.5  A=eco_i_low_n B=_08986_
  spare_c15_invx1_0      c15          eco_i_sat           0.9  A=scan_link_14_144
  spare_c15_nor2x2_0     c15          eco_i_clip_n        1.1  A=eco_i_min B=eco_i_sat
  spare_c15_bufx4f_0     c15          eco_i_clip_nb     123.1  A=eco_i_clip_n
  spare_c43_nand2x1_0    c43          eco_q_low_n         3.0  A=_08961_ B=_08964_
  spare_c43_nor2x1_0     c43          eco_q_min           0.3  A=eco_q_low_n B=_08965_
  spare_c43_invx1_0      c43          eco_q_sat           2.2  A=scan_link_13_421
  spare_c43_nor2x2_0     c43          eco_q_clip_n        2.2  A=eco_q_min B=eco_q_sat
  spare_c43_bufx4f_0     c43          eco_q_clip_nb     121.3  A=eco_q_clip_n
  spare_c38_nor2x1_0     c38          eco_i_set           0.7  A=eco_i_clip_nb B=_06708_
  spare_c38_nor2x2_0     c38          eco_q_set           1.9  A=eco_q_clip_nb B=_06708_
  spare_c38_invx1_0      c38          eco_i_flag          1.0  A=scan_link_6_245
  spare_c38_invx2_0      c38          eco_q_flag          1.9  A=scan_link_6_246
  spare_c38_nand2x1_0    c38          eco_clear           4.5  A=net6005 B=_45834_
  spare_c38_aoi21x1_0    c38          eco_i_hold_n        0.6  A1=eco_i_flag A2=eco_i_flag B=eco_i_set
  spare_c38_aoi22x1_0    c38          eco_i_next          1.7  A1=eco_clear A2=eco_clear B1=eco_i_hold_n B2=eco_i_hold_n
  spare_c19_aoi21x1_0    c19          eco_q_hold_n        2.1  A1=eco_q_flag A2=eco_q_flag B=eco_q_set
  spare_c19_aoi22x1_0    c19          eco_q_next          4.8  A1=eco_clear A2=eco_clear B1=eco_q_hold_n B2=eco_q_hold_n
  spare_c19_nand2x1_0    c19          eco_status_n       27.7  A=_45179_ B=net6005
  spare_c19_nor2x1_0     c19          eco_rd5_flag        0.4  A=eco_status_n B=scan_link_6_245
  spare_c19_nor2x2_0     c19          eco_rd5_n           0.9  A=_45205_ B=eco_rd5_flag
  spare_c19_invx2_0      c19          eco_rd5            14.1  A=eco_rd5_n
  spare_c20_nor2x1_0     c20          eco_rd6_flag        0.9  A=eco_status_n B=scan_link_6_246
  spare_c20_ao22x1_0     c20          eco_rd6            15.6  A1=_45207_ A2=_45207_ B1=eco_rd6_flag B2=eco_rd6_flag
  spare_c20_nor2x2_0     c20          eco_rd4_n           0.7  A=net11428 B=_45204_
  spare_c20_invx2_0      c20          eco_rd4            18.6  A=eco_rd4_n
  spare_c15_flop_0       c15          scan_link_14_144      2.6  D=net4926
  spare_c43_flop_0       c43          scan_link_13_421      1.6  D=net4851
  spare_c38_flop_0       c38          scan_link_6_245      4.5  D=eco_i_next
  spare_c38_flop_1       c38          scan_link_6_246     40.6  D=eco_q_next

Masks
=====

make eco-masks, the frozen-layout check with every layer named, changed
eleven layers, the budget of section 19.5:

::

  fail layer/M1: 50 changes      fail layer/V1: 50 changes
  fail layer/M2: 52 changes      fail layer/V2: 51 changes
  fail layer/M3: 51 changes      fail layer/V3: 29 changes
  fail layer/M4: 29 changes      fail layer/V4: 7 changes
  fail layer/M5: 7 changes       fail layer/V5: 3 changes
  fail layer/M6: 3 changes

The changes on V4 to M6 are old wires of seven source nets that the scratch
route rebuilt lower, as in R22. Holding them would need source nets with no
wiring above M4 or a route that keeps the old wiring of a net that only
gains a load; neither was tried.

DRC
===

The run's own draw and the draws of seeds 1, 5, 17 and 23 (make
eco-drc-draws, here started beside the sign-off) found no marker. On the
deck's grid of the release 2.0 die they judged 169 of the 330 windows
(51.2%), and all 28 windows that hold a changed wire:

::

  drc_windows: row 11  .X......XX..C....X..X.
  drc_windows: row 10  ..X..X...CCCC.XX...XX.
  drc_windows: row  9  XXXXXXXXXCCCCCCCCCCCCX
  drc_windows: row  8  XXXXXXXXXCXXXXXXCXXCCX
  drc_windows: row  7  XXXX.XXXXXXXXXXXCCCCCX
  drc_windows: row  6  XXX.XXXX.XXXXXXXXXXCXX
  drc_windows: row  5  XXXXXXXXXXXXXXXXXXXCXX
  drc_windows: 169 of 330 windows judged (51.2%) over 5 draws
  drc_windows: 28 of 28 windows with changed wires judged, 0 inside a judged neighbour's clip
  drc_windows: PASS, every window with a changed wire is judged

The other windows hold release 2.0's layout unchanged, which the seven
draws of R21 judged (184 windows).

Release 2.0 against release 2.1
===============================

Every figure of release 2.0 (R20) beside release 2.1's:

===============================  ===================  ===================  ==========================================
Figure                           Release 2.0 (R20)    Release 2.1 (R23)    Change
===============================  ===================  ===================  ==========================================
ID                               0x44504426           0x44504436           version 3
CAP_STATUS bits 6:5              reserved, 0          clip_q, clip_i       the change
Registers (synthesis)            7,303                7,307                two flags, two saturation bits
Synthesized cells                39,326               39,445               the reference of the patched RTL
Placed cells, cell area          48,157, 7,406.0 um²  48,157, 7,406.0 um²  spares taken in place
Spare cells free                 748 (88 flops)       717 (84 flops)       31 taken
Die                              30,485.0 um²         30,485.0 um²
Wire length                      342,320 um           342,829 um           52 nets rerouted, +509 um
Vias                             441,748              442,021              +273
Setup, worst (SS)                +5.5 ps (lane 3)     +5.5 ps (lane 3)
Setup, register paths (SS)       +70.8 ps             +70.8 ps             new legs +128.6 ps or more
Hold, worst                      +5.4 ps SS           +5.4 ps SS           new legs +36.2 ps or more at FF
Hold, register to register, FF   +9.7 ps              +9.7 ps
Shift mode setup, SS             +1,892.6 ps          +1,893.6 ps          rerouted scan links
clk_core skew, SS and FF         25.3, 22.9 ps        25.3, 22.9 ps
clk_core insertion, SS and FF    214.6, 127.9 ps      214.7, 127.9 ps      loads of taken flops' QN nets
clk_cfg against clk_core         -5.2, -7.6 ps        -5.2, -7.6 ps
Lane window, SS                  -16.7 to +4.5 ps     -16.7 to +4.5 ps
Lane window, FF                  -8.6 to +4.2 ps      -8.6 to +4.2 ps
Timed endpoints                  32,258               32,266               four flops, their D and scan paths
Power, TT, workload              115.55 mW            115.56 mW            +8.7 uW, switching of the new nets
IR drop, worse rail              0.62%                0.62%
SLVT share                       0.34%                0.34%
Coverage, lines and branches     99.29%, 99.13%       99.30%, 99.13%       patched RTL and bench
Mutants, all and control         30 of 30, 20 of 20   30 of 30, 20 of 20   drawn on the patched RTL
Latency                          27 cycles            27 cycles
Abstract check, largest diff.    12.2 ps              12.2 ps
SRAM read setup, SS              +91.3 ps             +91.3 ps
SRAM write hold, FF              +42.4 ps             +42.4 ps
DRC windows judged               184 of 330 (R21)     28 of 28 changed
Masks                            all                  11                   M1 to M6 and V1 to V5
===============================  ===================  ===================  ==========================================

Not run here
============

The release bars were not used (the release run R24 uses them), and the
DRC deck judged no window over the SRAMs beyond those of R21's draws.

Correction of 2026-12-25
========================

This record said that the windows that its draws did not judge hold
release 2.0's layout unchanged, judged by the draws of R21. Those draws
had left 146 windows of release 2.0 unjudged, and every window holds
wiring of the block, over the SRAMs too (run R27). Eight further draws (seeds 4, 30,
19, 2, 28, 46, 25 and 83) on this layout took 62 of the 161, so release
2.1's draws have judged 231 of 330 windows (70.0%), all 28 with a changed
wire among them, and found no marker. The other 99 lie over the SRAMs and
are listed with their reason in signoff/drc_unjudged/dpd_top_eco.txt.
