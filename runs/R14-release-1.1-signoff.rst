.. ----------------------------------------------------------------------------
.. R14-release-1.1-signoff.rst : sign-off run of release 1.1
.. ----------------------------------------------------------------------------

==============================================
R14  Release 1.1 sign-off, passed
==============================================

Release 1.1 clocks each SRAM only in its access cycles, through a gate of
its own beside the macro's clock pin (Sankuru-DPD specification, sections
10.3, 12.1 and 12.3). The layout was rebuilt from synthesis with the files of
commit 8aaf39d and judged by the whole sign-off command with --record in
both modes, then by the project's own checks, with the command below
(8 layout threads, 6 sign-off cores). It took 59 minutes.

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record

.. image:: images/r14_final.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to compare in a run that writes the record.
runs/signoff.csv holds this run's figures. The goals check judged the
project's new goal on power next to the specification's:

::

  pass bench_latency_cycles | 27 (at most 34)
  pass throughput_msps | 1474.6 (at least 1474.6)
  pass die_area_um2 | 32361 (at most 32361)
  pass power_mw | 120.4 (at most 135)

Power
=====

Sign-off's power check ran on the bench's workload at TT. The release 1.0
column is the same check (``--only power``, own --out) run in this session on
the R12 layout from a checkout of b6a5e50.

==================  ==================  ==================
Figure              Release 1.0 (R12)   Release 1.1 (R14)
==================  ==================  ==================
power_mw            189.7 mW            120.4 mW
macro_power_mw      145.9 mW            76.7 mW
clock_power_mw      5.70 mW             5.63 mW
internal_power_mw   97.7 mW             28.6 mW
switching_power_mw  17.7 mW             17.4 mW
leakage_power_mw    2.38 mW             2.38 mW
Workload energy     4,742 nJ            3,009 nJ
==================  ==================  ==================

The SRAMs fell by 69.2 mW. Of the 76.7 mW left, 72 mW is the fixed 4 mW a
macro of the locked limits and the rest the view's leakage and the clock
edges of the accesses. The block is 2.6 mW under the specification's
estimate of about 123 mW, since the workload records only in episodes. The
gates, feeds and SLVT cells added no measurable clock or leakage power.

Clock tree with the macro pins
==============================

The clock report includes the 18 macro clock pins in skew and insertion and
judges their transition:

::

  clock_report: clk_core SRAMs            18  arrival min  205.6  mean  211.9  max  217.6 ps
  clock_report:                               SRAMs from  -12.8 to   -0.8 ps of the flop mean
  clock_report:                               all sinks  26.7 ps, limit  60.0  PASS
  clock_report: clk_core insertion            230.9 ps, limit 380.0  PASS
  clock_report: SRAM clock transition     18  max  65.0 ps at u_capture.g_macro[10].u_sram.u_macro/clk, limit 227.0  PASS
  clock_report: PASS at ss
  clock_report: clk_core SRAMs            18  arrival min  118.0  mean  120.9  max  123.5 ps
  clock_report:                               SRAMs from   -9.5 to   -3.9 ps of the flop mean
  clock_report:                               all sinks  18.9 ps, limit  60.0  PASS
  clock_report: clk_core insertion            134.3 ps, limit 380.0  PASS
  clock_report: SRAM clock transition     18  max  32.4 ps at u_capture.g_macro[10].u_sram.u_macro/clk, limit 227.0  PASS
  clock_report: PASS at ff

The macro pins arrive a few ps ahead of the flop mean, because the feeds
were tuned to the mean before they joined and their load then moved the
registers by 8.2 ps at SS.

SRAM paths
==========

make macro-paths on the same layout:

::

  macro_paths: corner ss, final.def, final_ss.spef
  macro_paths: from the SRAMs  setup slack   +76.8 ps, u_capture.g_macro[4].u_sram.u_macro/rd_out[22] to u_capture.group_data_q[54]$_DFFE_PP_/D
  macro_paths: from the SRAMs  hold  slack  +179.5 ps
  macro_paths: into the SRAMs  setup slack   +93.8 ps
  macro_paths: into the SRAMs  hold  slack   +97.6 ps
  macro_paths: gate enables    setup slack  +260.4 ps, u_capture.macro_ce_q[11]$_DFF_P_/QN to u_capture.g_macro[11].u_sram.u_gate.g_x4.u_icg/ENA
  macro_paths: gate enables    hold  slack  +150.8 ps
  macro_paths: corner ff, final.def, final_ff.spef
  macro_paths: from the SRAMs  setup slack  +284.0 ps
  macro_paths: from the SRAMs  hold  slack  +125.8 ps
  macro_paths: into the SRAMs  setup slack  +381.0 ps
  macro_paths: into the SRAMs  hold  slack   +33.7 ps, u_capture.macro_ce_q[3]$_DFF_P_/QN to u_capture.g_macro[3].u_sram.u_macro/ce_in
  macro_paths: gate enables    setup slack  +465.0 ps
  macro_paths: gate enables    hold  slack   +77.4 ps

Against R11, setup out of the SRAMs at SS fell from +83.5 to +76.8 ps and
hold into them at FF from +37.0 to +33.7 ps. The flow's own timer, which
keeps its margin on late data (run R13), read its worst path, an SRAM read
path, at +5.4 ps at SS after the ECO.

Figures
=======

The worst setup and hold paths are sign-off's, the clock and lane figures
the own checks'.

===============================  ===================  ===================
Figure                           R11 (release 1.0)    R14 (release 1.1)
===============================  ===================  ===================
Setup, SS, worst                 +5.1 ps, lane 0      +5.6 ps, lane 3
Setup, SS, other paths           +68.6 ps (u_fir)     +46.0 ps (in_valid
                                                      input)
Hold, SS                         +5.4 ps, lane out    +5.3 ps, lane 0
Hold, FF                         +9.1 ps              +10.8 ps (u_coef)
clk_core skew, SS / FF           20.6 / 18.5 ps       26.7 / 18.9 ps
clk_core insertion, SS / FF      221.1 / 132.2 ps     230.9 / 134.3 ps
clk_cfg against clk_core         +11.8 / +2.0 ps      +3.9 / -1.5 ps
SRAM clock transition, SS / FF   not reported         65.0 / 32.4 ps
Lanes, data - clock, SS          -16.5 to +5.0 ps     -16.7 to +4.5 ps
Lanes, data - clock, FF          -8.6 to +4.2 ps      -8.7 to +4.3 ps
Lanes against each other         3.4 / 1.7 ps         1.0 / 1.1 ps
Power, TT, workload              189.7 mW             120.4 mW
IR drop, VDD / VSS               0.57% / 0.53%        0.49% / 0.44%
Placed cells                     59,502               61,253
Cell area                        8,806.3 um²          8,868.0 um²
Synthesized cells                45,592               46,038
SLVT share                       0.31%                0.45%
Wire length                      409,337 um           412,651 um
Coverage, lines / branches       99.26% / 99.12%      99.26% / 99.12%
Mutants, all / control           30/30, 20/20         30/30, 20/20
Model check, largest difference  12.5 ps              15.3 ps
===============================  ===================  ===================

The input path from in_valid is now the worst path other than the lanes.
Its input delay is a fixed 300 ps budget of the neighbour, and the register
paths have more slack. The mutant draw held no mutant of an SRAM gate's
enable, so the case of a power-saving mutant (Sankuru-DPD design review,
DR-13) did not arise. Its mutants in the gate wrapper (number 16, scan_en
inverted at the SE pin of a dpd_horner gate) and in dpd_sram (number 18, an
address bit stuck at 0) were caught.

Own checks
==========

Each own check passed on this layout:

::

  clock_report: PASS at ss      skew 26.7 ps, insertion 230.9 ps, SRAM transition 65.0 ps
  clock_report: PASS at ff      skew 18.9 ps, insertion 134.3 ps, SRAM transition 32.4 ps
  lane_table: PASS at ss        lane spread data 1.0 ps, clock 1.0 ps, limit 120
  lane_table: PASS at ff        lane spread data 1.1 ps, clock 1.1 ps, limit 120
  cell_report: PASS             slvt_share 0.0045 of standard cells, limit 0.32
  reset_x: PASS                 rtl, synth and layout netlists, every output known after release
  scan_shift: PASS              16 chains, 810 cycles at scan_clk
  equivalence: PASS             routed netlist equal to the RTL, scan_en at 0
  abstract_check: PASS          ss, ff: 1016 figures within tolerance, largest difference 15.3 ps

The equivalence line is the result of make equivalence, which exited 0. At
this run the recipe printed only the tool's exit code; it now ends with the
verdict line shown.

The lane tables of runs/lane_table are this run's.
