.. ----------------------------------------------------------------------------
.. R32-grade-first-layout.rst : first layouts of release 3.0 through sign-off
.. ----------------------------------------------------------------------------

=================================================
R32  First layouts of release 3.0, to sign-off
=================================================

The frozen RTL of the grade was taken through the flow on the 66-step
outline in two runs. R32a ran from the files of commit fcb5686 and stopped
at the gate before detailed routing. R32b ran from eb089f3, reached the
routed layout with 8 threads at every step and was judged by a whole
sign-off run and the project's own checks. Both were built by ``make
global_route`` and then ``make gds image`` with THREADS=8 (R32a with 6),
and the sign-off run was ``signoff run signoff/dpd_top_1966.toml -j 8``.

.. image:: images/r32_final.png
   :width: 480

The picture is R32b's routed layout. The read registers of each capture
macro stand in the pin channel that it faces, and the datapath fills the
middle band from west to east.

R32a
====

Placement kept SLVT at 0% by plan. After the tree the repair's SLVT pass
took the share to 24.5%, and global routing stopped the run where the
flow's aim read -103.2 ps at SS, over the gate of -51 ps. By the
constraints alone, timed at SS in a session of its own on the layout after
the tree, only the west inputs missed: -46.9 ps on 33 endpoints of u_input,
every datapath unit met. The worst path ran from in_valid through the accept
net, which fans out to all 33 sample bits, and two hold cells to
u_input.frame.

Two changes followed. The input unit now registers the pins as they come
and gates the sample to zero after the register (commit f2d0f9e); the unit's
outputs hold the same values in the same cycles, and the bench passed 16 of
16. The aim takes a coupling factor of 1.25 after the tree as well, since
the full estimate still read about 50 ps below the constraints there and
repair chased it with SLVT (run R31).

R32b
====

The stage figures of the flow follow. The aim's figures use the coupling
factor of 1.25, the flow times SS and FF in one session, and the SLVT share
comes from make slvt-share.

=====================  ==========  ==========  ========  ======  =========
Stage                  Setup SS    Hold FF     SLVT      Cells   Skew SS
                       (aim)       (aim)                         (flow)
=====================  ==========  ==========  ========  ======  =========
Placement              -190.7      n/a         0.0%      47,431  n/a
Tree and repair        +2.5        -3.9        18.8%     49,362  52.4
Global route           +4.9        -7.2        16.5%     50,316  54.3
Detailed route         +0.8        -0.8        16.5%     50,316  52.2
ECO                    +0.7        -0.3        16.4%     50,417  52.5
=====================  ==========  ==========  ========  ======  =========

By the constraints alone at SS after the tree, the worst endpoint read
+4.9 ps, u_input +16.2 ps and every datapath unit +48 ps or better (u_capture
+48.0, u_rotator +53.3, u_fir +53.8, u_magsq +54.6, u_horner +55.8). Global
routing left 10 gcell edges over the capacity kept for detailed routing, all
in the west half of the middle band (x 43 to 65 um, y 50 to 66 um, Horner
and rotator) and one beside the lanes, with free tracks in each; detailed
routing ended with 0 violations.

Sign-off
--------

The whole run passed 28 items and failed only the record, since
runs/signoff.csv held no row for dpd_top_1966 yet. Excerpts follow.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 69 of the die's 345 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  ERROR record       0 of 1 items passed
  figures: ... die_area_um2=32361 core_area_um2=30485 cell_area_um2=8184.5
  power_mw=162.58 period_ns=0.50863 setup_slack_ns=0.005073
  hold_slack_ns=0.001017 throughput_msps=1966.1

===============================================  ================================
Figure                                           R32b
===============================================  ================================
Setup slack, func, SS / TT / FF                  +5.1 / +5.3 / +5.6 ps
Hold slack, func, SS / TT / FF                   +5.5 / +10.5 / +1.5 ps
Hold slack, shift, FF                            +1.0 ps
clk_core skew, insertion (sign-off)              38.2 ps, 231.8 ps
Power at TT on the workload                      162.6 mW (101.4 in the SRAMs,
                                                 8.5 in the clock tree)
Static IR drop, worse rail                       0.69% (4.84 mV)
Placed cells, cell area, utilization             50,417, 8,184.5 um², 68.8%
Coverage, lines and branches                     99.32%, 99.13%
Mutants                                          100%, control 100%
Wire length, vias                                322,936 um, 467,722
===============================================  ================================

Own checks
----------

The own checks ran on the same layout (make clock-report, lane-table,
macro-paths, cell-report, abstract-check, scan-links, reset-x, scan-sim,
equivalence, hold-report, slvt-share) and each passed.

- Clock report at SS: skew 55.4 ps with the SRAM pins, insertion 245.9 ps,
  every capture macro's clock at least 30.0 ps ahead of its read registers
  (25 ps required). At FF: skew 42.4 ps, insertion 149.4 ps, leads 18.2 to
  25.6 ps, read hold 93.5 to 102.6 ps.
- SRAM paths at SS: the capture read +76.3 ps (macro 4 to
  macro_word_q[159]), writes +43.0 ps; at FF the least hold into a macro
  +62.5 ps.
- Lane table: spread of 4.0 ps at FF, every pin inside the window at both
  corners.
- Hold cells by endpoint class: 767 at flop D pins (48.8 um²), 158 at scan
  SI pins, 722 at SRAM pins (43.1 um², 509 of them on capture write data),
  0 at ports, 1,693 in all. Release 2.1 held 1,433 at flop D pins and 1,109
  at SRAM pins.
- SLVT: 0% through placement, 18.8% after the tree, 16.4% final, every
  lane cell SLVT and no flop, clock or hold cell.
- Equivalence recipe: the routed netlist equal to the RTL with scan_en at
  0, 24.8 s. Abstract check: 1,016 figures within tolerance, largest
  difference 14.8 ps. Scan shift: 16 chains, 853 cycles.

Not judged by this run: the DRC windows beyond the run's own draw (further
draws of the same GDS follow in the release record), and the project's
power goal, which was set afterwards from the placed figure.
