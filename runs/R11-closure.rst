.. ----------------------------------------------------------------------------
.. R11-closure.rst : sign-off under the complete limits
.. ----------------------------------------------------------------------------

===================================================
R11  Sign-off under the complete limits, passed
===================================================

The locked limits now hold the outline (die_area_um2 at most 32,360.61 um²)
and a cell ceiling of 118,000. Against R10, the layout gained spare cells and
decap, the SRAM view is scaled by corner from the kit flops' own ratio to TT
(0.63 early at FF in place of 0.90), and the capture drain is specified to
the edge. The layout was rebuilt from synthesis with the files of commit
151e7aa and judged by the whole sign-off command with --record in both modes,
then by the project's own checks (make signoff, 8 layout threads, 6 sign-off
cores).

.. image:: images/r11_final.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to compare in a run that writes the record.
runs/signoff.csv holds this run's figures.

Spares and decap
================

The spare clusters are placed after the first global placement and the
decap after timing repair, before detailed routing (Sankuru-DPD
specification, section 11.4). Their share of the core is given below. The
utilization counts cells, taps and macros against the core area, and the
flow counts decap and filler as spacers.

=====================================  ==============  =============
Step                                   Cells           Utilization
=====================================  ==============  =============
Placement, without the spares          50,720          67.79%
Spares, 44 clusters of 13              +572, 56.5 um²  +0.19 points
Placement, with the spares             51,292          67.98%
Clock tree and repair                  57,172          69.83%
Final, decap excluded                  59,502          70.59%
Decap, 13,655 cells                    2,086.5 um²     +6.84 points
Final, decap included                                  77.43%
=====================================  ==============  =============

The row without the spares is the placed row less the spare clusters, not a
separate run.

The decap report of the route stage:

::

  decap: 13655 cells (12081 at 371 clock drivers, 92 lane cells and 18 SRAMs, 1574 elsewhere),
         2086.5 um2, 31.52 pF

The capacitance is taken at TT and 0.7 V from an ngspice characterisation
of each decap cell (DECAPx10 gives 5.36 fF). Static IR drop stayed within
0.57% on either rail (4.0 mV against 21 mV).

Figures
=======

The table compares R11 with R10. The worst setup and hold paths are those of
sign-off, the clock and lane figures are the own checks'.

===============================  ================  ================
Figure                           R10 (09b2b3c)     R11 (151e7aa)
===============================  ================  ================
Setup, SS, worst                 +4.3 ps, lane 1   +5.1 ps, lane 0
Setup, SS, register to register  +77.8 ps          +68.6 ps (u_fir)
Hold, SS                         +5.5 ps, lane 3   +5.4 ps, lane out
Hold, FF                         +10.1 ps          +9.1 ps (u_horner
                                                   to u_fir, scan in)
clk_core skew, SS / FF           25.4 / 19.5 ps    20.6 / 18.5 ps
clk_core insertion, SS / FF      235.7 / 138.3 ps  221.1 / 132.2 ps
clk_cfg against clk_core         +6.9 / +1.5 ps    +11.8 / +2.0 ps
Lanes, data - clock, SS          -16.4 to +5.9 ps  -16.5 to +5.0 ps
Lanes, data - clock, FF          -8.5 to +4.7 ps   -8.6 to +4.2 ps
Power, TT, workload              189.0 mW          189.7 mW
IR drop, worse rail              0.52%             0.57%
Placed cells                     58,731            59,502
Cell area                        8,751 um²         8,806.3 um²
Wire length                                        409,337 um
Mutants, all / control           30/30, 19/20      30/30, 20/20
===============================  ================  ================

The SRAM paths were reported on the same layout by make macro-paths, now
with hold out of the SRAMs at FF as well:

::

  macro_paths: corner ss, final.def, final_ss.spef
  macro_paths: from the SRAMs  setup slack   +83.5 ps
  macro_paths: from the SRAMs  hold  slack  +200.6 ps
  macro_paths: into the SRAMs  setup slack  +145.2 ps
  macro_paths: into the SRAMs  hold  slack  +113.3 ps
  macro_paths: corner ff, final.def, final_ff.spef
  macro_paths: from the SRAMs  setup slack  +297.7 ps
  macro_paths: from the SRAMs  hold  slack  +127.2 ps, u_capture.g_macro[2].u_sram.u_macro/rd_out[43]
                                                       to u_capture.group_data_q[11]$_DFFE_PP_/D
  macro_paths: into the SRAMs  setup slack  +392.5 ps
  macro_paths: into the SRAMs  hold  slack   +37.0 ps, u_coef.bank_address_q[3]$_DFFE_PP_/QN
                                                       to u_coef.g_bank[0].u_sram.u_macro/addr_in[3]

With the early scale of 0.63 the SRAM access at FF is 137 ps, and hold out of
the SRAMs keeps 127 ps, so nothing failed and no fix was needed.

The flow's own final report, which loads both corners in one session, reads
the worst SRAM read path at +5.3 ps (g_macro[5] to group_data_q[36]). A
one-corner session on the same files reads that path at +91.7 ps, with the
same clock arrivals and slews but shorter delays in every stage: 364 ps of
SRAM access against 406 ps, and 164 ps through the three gates after it
against 202 ps. The layout timer is the more pessimistic one, which is the
safe side for the flow gate, and it was left as it is.

Own checks
==========

Every own check passed on this layout: clock report, lane table (every bit
inside [-22, +10] ps, lanes within 3.4 ps at SS and 1.7 ps at FF), SLVT share
0.31%, four-state reset simulation on RTL, synthesized and routed netlists,
scan shift through the 16 chains (810 cycles), equivalence of the routed
netlist, and the check of the Liberty models against the flat timing
(1,016 figures at SS and FF, largest difference 12.5 ps). make check-cases
saw each check fail on its planted fault, the new spare count and model cases
included.

The layout is repeatable: a rebuild of the same files with 8 threads gave
the same final.def byte for byte (md5 0ad5b949).
