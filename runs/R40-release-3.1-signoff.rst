.. ----------------------------------------------------------------------------
.. R40-release-3.1-signoff.rst : recorded sign-off of release 3.1's layout
.. ----------------------------------------------------------------------------

=====================================================
R40  Recorded sign-off of release 3.1 on 65 row steps
=====================================================

The frozen RTL of e0b56b3 (7,000.3 um² at freeze) was taken through the
whole flow on the 65-step outline (core 210.60 x 140.40 um, die
217.08 x 144.72 um) by ``make all THREADS=8`` from the files of 14c38d3,
which hold the clock tree of run R39 and the SLVT pass of run R38. The
views and picture followed by ``make views image``, and the sign-off by
``signoff run signoff/dpd_top_1966.toml -j 8 --record`` from the files of
d3aeca9, whose later commits changed no layout file. The record replaced
release 3.0's rows of dpd_top_1966 in runs/signoff.csv. Every own check of
make signoff then ran on the same layout.

.. image:: images/r40_final.png
   :width: 480

Flow
====

Global route left 4 edges over the reserved capacity (release 3.0: 10)
and setup +4.9 ps at SS by the flow's aim. Detailed routing ended with 0
violations and no antenna. The ECO stage was not needed, since the flow's
final report met every row of its gate, the two hold rows of release 3.0
included (west inputs at the mean arrival, run R39).

::

  route: router_violations      0
  route: setup_wns_slow_ps      1.4
  route: hold_wns_fast_ps       5.5
  route: cells                  48470
  route: cell_area_um2          7850.7
  route: slvt_share             0.0359
  route: utilization_pct        69.80

Sign-off
========

::

  SIGNOFF PASS dpd_top_1966: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  setup/func/SS  0.011297 ns, in_data[0] to u_input.data_q[0]
  hold/func/FF   0.008365 ns, s_axi_wdata[29] to u_axi.wdata_q[29]
  hold/shift/FF  0.009045 ns, s_axi_wdata[29] to u_axi.wdata_q[29]
  power  160.9 mW on the run test=workload, mode func, corner TT
  drop/VSS  0.67157 % (at most 3), 4.7 mV
  mutants  30 of 30 caught; control 20 of 20 caught
  drc  the deck ran on 66 of the die's 330 windows

The worst setup of the run (+4.3 ps) lies on the lane paths; register
paths read +11.3 ps at SS. The exceptions check notes the capture read's
multicycle lines, which the RTL assertion read_multicycle_check answers
in every testbench run, and the lane window lines of release 3.0.

Own checks
==========

Every own check passed on the layout.

==================  ============================================================
Check               Result
==================  ============================================================
clock report        skew with SRAM pins 39.9 ps SS, 27.7 ps FF; insertion
                    217.7 ps SS, 125.5 ps FF; capture lead least 25.3 ps SS
SRAM paths          capture read +218.7 ps setup SS, +135.9 ps hold FF; read
                    selects +263.3 / +88.6 ps; writes +55.1 ps setup SS,
                    +19.0 ps hold FF
lane table          every pin inside the window at SS and FF; lanes within
                    4.1 ps SS, 1.4 ps FF
SLVT share          3.6% (1,738 cells), 128 lane cells, no flop, clock or
                    hold cell; on the plan at every stage
hold cells          492 flop D, 184 scan SI, 699 SRAM pin, 0 port (1,409)
cell report         48,470 cells, 7,850.7 um²
reset simulation    every output known after release (RTL, synthesis,
                    layout)
scan                16 chains, 8,144 links, 0 faults; shift simulation passes
equivalence         routed netlist equal to the RTL, scan_en at 0
abstract check      1,016 figures at SS and FF, largest difference 15.5 ps
early load case     the testbench fails on the planted early load
==================  ============================================================

The worst paths into the read register by start point class, from the
SRAM paths check and, for the valid chain into the register's clock gate,
from a session of the same scripts on the routed layout, are given below
in ps.

====================================  ============  ===========
Start point class                     Setup SS      Hold FF
====================================  ============  ===========
Capture macros (two cycles)           +218.7        +135.9
Half and macro select registers       +263.3        +88.6
Valid chain into u_read_gate (one)    +181.2        +115.0
====================================  ============  ===========

Against release 3.0
===================

The table sets release 3.1 beside release 3.0's recorded run (R33).

=====================  ===============  ===============
Figure                 3.0 (R33)        3.1 (R40)
=====================  ===============  ===============
Die                    32,360.6 um²     31,415.8 um²
Cell area, routed      8,184.5 um²      7,850.7 um²
Synthesized cells      43,172           41,416
Setup, worst           +5.1 ps          +4.3 ps
Hold, worst            +1.0 ps          +5.4 ps
Power, TT workload     162.6 mW         160.9 mW
IR drop                0.69%            0.67%
SLVT                   16.4%            3.6%
Skew, SS with SRAMs    55.4 ps          39.9 ps
=====================  ===============  ===============

Not run here: the retiming proofs (run R37), further DRC draws over the
new die's windows, and the release run from a fresh clone.
