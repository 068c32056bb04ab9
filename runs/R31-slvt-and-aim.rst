.. ----------------------------------------------------------------------------
.. R31-slvt-and-aim.rst : where SLVT cells go, and the flow's aim at placement
.. ----------------------------------------------------------------------------

================================================
R31  SLVT share by stage and the placement aim
================================================

Two figures of the placement study (run R28a) were traced before the flow
was set for the grade: the SLVT share, which fell from 28.3% of the cells
at synthesis to 12.7% placed, and the flow's own timing aim, which read the
placement at -377.6 ps where the constraints read -110.9 ps. R28a was
built again from commit cc2508d by ``make study-place THREADS=4
STUDY_THREADS=4`` and reproduced (5,834 SLVT cells, 12.73%, -60.9 ps after
repair). The counts come from make slvt-share (scripts/slvt_share.tcl),
which reads each stage's netlist or database.

SLVT by stage
=============

The share by stage of R28a is given below.

================================  =======  ======  =======
Stage                             Cells    SLVT    Share
================================  =======  ======  =======
Synthesis                         41,566   11,747  28.3%
Floorplan and scan swap           41,566   11,747  28.3%
Global placement                  46,969   5,922   12.6%
Spares                            47,717   5,922   12.4%
Placement with repair_design      47,979   6,095   12.7%
Study repair                      45,837   5,834   12.7%
================================  =======  ======  =======

Timing-driven global placement moves them. Its repair passes are kept by
default, and they sized about 19,300 cells again, mostly to the same drive
at another threshold: 7,823 went from SLVT to LVT and 2,107 to RVT, 1,466
the other way, and SLVT logic gates fell from 8,006 to 1,454. The same
placement with those passes dropped keeps 28.3%, repair_design alone keeps
27.4%, the scan swap changes nothing and the spares add only LVT. Since
layout barred SLVT at every step, the share that reached the routed layout
followed no plan.

The grade's flow (commit fcb5686) therefore maps synthesis and layout to
LVT and RVT only, and each setup repair gives the endpoints that still miss
a second pass with SLVT open to logic cells but not to flops, clock gates
or delay cells (flow/setup.tcl, repair_setup). The lane cells stay SLVT by
name. On R28a's study with that plan the LVT and RVT repair ended at
-93.7 ps with no SLVT, and the SLVT pass at -64.9 ps with 15.4%, less than
half R28a's TNS, for 9% more cell area.

The aim at placement
====================

The aim in force was a share of 1.04, a coupling estimate of 2 and stacks
of 1; the share is 1.04, not 1.15, because of the SRAM view's slew marks.
With the coupling estimate at 1 the placement reads -141.0 ps, so coupling
takes 236.6 ps of the 266.7 ps gap, and the share and stacks the other
30.1 ps. The aim's worst path, from u_capture.word_select_q[22] to
group_data_q[83] (-77.1 ps by the constraints), lost 300.5 ps, about
240 ps of it on two long nets with slow edges that repair had yet to
sharpen (a BUFx2 on 15.2 fF at 98 ps slew, 58.8 to 156.9 ps, and an AO32x1
on 18.1 fF at 151 ps slew, 84.4 to 226.5 ps). The share adds 14.5 ps to the
SRAM's 364.1 ps derated access. After the study's repair the aim read
-127.2 ps against -60.9 ps, a margin like the six-tap layout's.

=====================  ==============================  ==============================
Coupling at placement  Placement, aim / constraints    After repair, WNS / TNS / failing
=====================  ==============================  ==============================
2 (R28a)               -377.6 / -110.9 ps              -60.9 ps / -16,541 ps / 948
1.25                   -232.5 / -147.4 ps              -53.8 ps / -9,207 ps / 685
1.5                    -507.1 / -366.0 ps              -56.7 ps / -7,711 ps / 618
=====================  ==============================  ==============================

The flow takes 1.25 before the tree (tools/synthesis_layout.mk), which
kept an 85 ps margin over the constraints at placement. After the tree of
the grade's first layout (run R32) the full estimate still read about
50 ps below the constraints and repair took SLVT to 24.5% chasing it, so
1.25 holds after the tree as well. Why the 1.5 run's placement read
-366.0 ps by the constraints was not looked into.

Not run here: the clock tree, routing and hold of these study layouts.
The lane table now takes the clk_core period from the constraints and the
reset simulation its ID, period and reset lengths from the model; both
fail on their planted cases (a half-rate forwarded clock, a version off by
one).
