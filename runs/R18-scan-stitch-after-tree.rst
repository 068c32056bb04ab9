.. ----------------------------------------------------------------------------
.. R18-scan-stitch-after-tree.rst : trial of the scan stitch after the tree
.. ----------------------------------------------------------------------------

=================================================
R18  Scan stitch after the clock tree, trial
=================================================

Release 1.2's routed layout holds 8,514 hold cells (580 um²), 3,649 of them
on links that end at a scan SI alone and 510 more on links that reach SI
among other pins (make hold-report). The chains were stitched by placement
before the clock tree, so 43% of the links joined two leaves of the tree and
took its skew in shift mode. R18 moves the stitch after the tree, in leaf
order (Sankuru-DPD specification, section 14), and adds two spare scan flops
to each spare cluster (section 11.4). Both layouts below were built from the
folded release 2.0 RTL of commit 8f595a7 with 4 layout threads on the same
synthesis and global placement; only the scan and spare steps differ. The
second was built from the files of commit 26db466.

Results
=======

The figures of the two layouts are listed below. Timing is the flow's final
report, setup at SS and hold at SS and FF. The link figures count the links
of the chain table on the routed DEF.

==================================  ======================  ======================
Figure                              Placement stitch        Stitch after the tree
==================================  ======================  ======================
Flops on chains                     8,392                   8,480 (88 spares)
Chain lengths                       15 x 552/554, 94        15 x 558/560, 94
Links between two leaves            3,625 of 8,376          205 of 8,464
Link wire, flop to flop             22.2 mm                 14.3 mm
Hold cells, all                     8,545 (588.9 um²)       4,555 (356.8 um²)
Hold cells ending at SI alone       4,236                   294
Hold cells ending at SI and more    109                     6
Rebuffer cells                      5,052 (415.1 um²)       5,702 (451.7 um²)
Spare cells                         572 (56.5 um²)          748 (98.8 um²)
Cells, final                        60,398 (8,839.2 um²)    57,128 (8,663.3 um²)
Setup, SS                           +5.6 ps                 +4.4 ps
Hold, SS and FF                     +24.7 ps, +6.5 ps       +24.9 ps, +7.3 ps
==================================  ======================  ======================

On the second layout the sign-off command (slack, electrical, clocks)
passed with setup +5.7 ps and hold +5.1 ps at SS in func mode, and hold
+31.2 ps at SS and +11.0 ps at FF in shift mode. Its equivalence, RTL
comparison, structure and crossing checks passed with the spare flops,
which the RTL lacks, and so did the project's equivalence recipe (57 s).
The scan shift simulation on the routed netlist passed in 816 cycles, the
scan link check passed, and both of its planted faults (an SI moved two
flops back, and a lane link taken around its split buffer) were caught. The
lane table passed at SS and FF, with 5.1 ps (early) and 5.5 ps (late) left
in the window at SS and a lane spread of 5.4 ps. clk_core skew read 29.1 ps
at SS with 235.8 ps of insertion.

Notes
=====

The rebuffer cells that end at SRAM pins rose from 42 to 540. The tree
differs with the 88 new sinks, and the feed of the south-west SRAM gates
now arrives 20.2 ps after the register mean at SS against 7.4 ps, so the
timing repair after the tree started from a setup miss of 90.7 ps against
72.9 ps. This was not studied further, since the routed layout meets
timing and its cell area is lower by 176 um² with the spare flops included.

The planted fault of the chain check is now made on the routed DEF, and the
early sign-off run on the placed DEF notes the 8,480 SI pins that have no
driver yet, which it allows. The other checks of a whole sign-off run
(bench, DRC, LVS, IR drop, power) were not run on this trial.
