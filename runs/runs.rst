.. ----------------------------------------------------------------------------
.. runs.rst : table of layout runs of dpd_top
.. ----------------------------------------------------------------------------

====
Runs
====

Each row below is one run of the flow on dpd_top at full size. Timing is the
flow's own, at SS with 5% OCV and the specification's uncertainty for setup
and at FF for hold, with parasitics estimated at placement and global route
and extracted after detailed routing. Runs R1 to R6 were made from the
working tree while the design was brought up, before their scripts were
committed, so they name no commit. R7 was made from the files of commit
01e8265, R8 from 87362b5, R9 from 98a6b64, R10 from 09b2b3c, R11 from
151e7aa and the release run R12 from a fresh clone of b6a5e50. R13 was a set
of layouts of release 1.1 from the working tree on commit 8c066c2, R14 was
made from 8aaf39d and the release run R15 from a fresh clone of 222b08d.
R16, the recorded run of release 1.2 (a metal-only ECO on R14's layout), was
made from d992123, and the release run R17 from a fresh clone of fb0d21e,
which also judged release 1.1 again. R18 was a trial of the scan stitch
after the clock tree from the files of commit 26db466, R19 a set of trials
of the 64-step outline to global route from the commits named in its
record, R20, the recorded sign-off of release 2.0, was made from 9858192,
and the release run R21 from a fresh clone of 7b8cea7. R22 were the trial
layouts of the release 2.1 ECO (a metal-only change on R20's layout) from
the files of 5f3dc6a, R23 its recorded sign-off from 6beec21, and R24 the
release run of release 2.1 from a fresh clone of its release commit
27c45c5. R25 made no layout and has no row: it drew mutants of the
release 2.1 RTL against the bench of commits fa33df3 to 1a9c5f6. R26 made
no layout: it ran the equivalence recipe of commit 272e50d 25 times on the
routed netlists of R20 and R23. R27 ran sixteen further DRC draws on the
GDS of R20 and R23 from the files of f86a2a2, R28 was a placement study
at 1966.08 MHz from the commits 0a405dc to 2376517, judged by the flow's
timing at placement, and R29 judged release 2.1 again with the new bench
and own checks from the files of fa7f5a5. R30 judged the pipeline cuts of
release 3.0 at placement from the commits 7dab140 to 37bbe5e, R31 traced the
SLVT share and the flow's aim on R28a's study from cc2508d, R32 made the
first layouts of the grade from fcb5686 (R32a) and eb089f3 (R32b), R33
recorded the sign-off of R32b's layout from 8727836, R34 proved the grade's
RTL against release 2.1's without a layout from 3382f7f and ff90fd2, R35
is the release run of release 3.0 from a fresh clone of 305f324, and R36
measured the power estimate's register activity on release 3.0's
databases. R37 proved release 3.1's RTL against release 3.0's without a
layout from the files of d564ae5. R38 judged the area levers of release 3.1 at placement and took
three trials to global route on the 65-step outline, up to the frozen RTL
of e0b56b3. R39 tried the clock tree of release 3.1 on the 65-step
outline and routed lever 1's RTL from the commits named in its record, and
R40 recorded the sign-off of release 3.1's layout, built from 14c38d3 and
judged from d3aeca9, and R41 is the release run of release 3.1 from a
fresh clone of 9c8a9a8, and R42 drew the DRC deck eight more times on
that layout from 70be2a6. R43 rebuilt that layout from fbbcc3e and judged
it against the mended RTL of release 3.2 from the files of 6710165, and
R44 is the release run of release 3.2 from a fresh clone of d0a886e. R45
proved release 3.2's RTL against release 3.0's from 12f3273 to 7d0a733,
without a layout, and has no row. From
R8 on, the timing columns are the sign-off
command's (worst of register and lane paths, SS setup, hold at any corner),
but for R13, R19, R38 and R39, which the flow alone judged, and the DRC column is its deck. A
record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 10 10 10 14 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - R1
     - synthesis
     - -110 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,381 cells
     - R1-first-synthesis.rst
   * - R2
     - placement
     - +33.5 (ideal clocks)
     - 0
     - n/a
     - none
     - n/a
     - 7,289
     - R2-first-placement.rst
   * - R3
     - placement, grid
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,289
     - R3-power-grid.rst
   * - R4
     - clock tree
     - -7.7
     - -36.3
     - +4.4 FF
     - n/a
     - n/a
     - 7,852
     - R6-first-route.rst
   * - R5
     - global route
     - +7.1
     - 0
     - +5.3 FF
     - 31 tracks, then 0
     - n/a
     - 8,023
     - R6-first-route.rst
   * - R6
     - detailed route, GDS, views
     - +19.3
     - 0
     - +4.4 FF
     - 0
     - 0
     - 8,023
     - R6-first-route.rst
   * - R7
     - detailed route, GDS, views
     - +14.2
     - 0
     - +0.1 FF (TNS -6.8)
     - 0
     - 0
     - 8,569
     - R7-six-taps.rst
   * - R8
     - whole sign-off
     - +5.4
     - 0
     - +5.6 SS
     - 0
     - 475 (M6.W.2)
     - 8,710
     - R8-first-signoff.rst
   * - R9
     - whole sign-off, frozen outline
     - +4.3
     - 0
     - +5.5 SS
     - 0
     - 0
     - 8,751
     - R9-second-signoff.rst
   * - R10
     - whole sign-off, SIGNOFF PASS
     - +4.3
     - 0
     - +5.5 SS
     - 0
     - 0
     - 8,751
     - R10-signed-off.rst
   * - R11
     - whole sign-off, SIGNOFF PASS
     - +5.1
     - 0
     - +5.4 SS
     - 0
     - 0
     - 8,806
     - R11-closure.rst
   * - R12
     - release 1.0, SIGNOFF PASS
     - +5.1
     - 0
     - +5.4 SS
     - 0
     - 0
     - 8,806
     - R12-release-1.0.rst
   * - R13
     - layouts with SRAM gates, flow only
     - +5.4 (flow, last)
     - 0
     - +5.0 FF (flow)
     - 0
     - n/a
     - 8,868
     - R13-sram-gates.rst
   * - R14
     - whole sign-off, SIGNOFF PASS
     - +5.6
     - 0
     - +5.3 SS
     - 0
     - 0
     - 8,868
     - R14-release-1.1-signoff.rst
   * - R15
     - release 1.1, SIGNOFF PASS
     - +5.6
     - 0
     - +5.3 SS
     - 0
     - 0
     - 8,868
     - R15-release-1.1.rst
   * - R16
     - release 1.2 ECO, SIGNOFF PASS
     - +5.6
     - 0
     - +5.3 SS
     - 0
     - 0
     - 8,868
     - R16-release-1.2-eco.rst
   * - R17
     - release 1.2, SIGNOFF PASS; release 1.1 again, SIGNOFF PASS
     - +5.6
     - 0
     - +5.3 SS
     - 0
     - 0
     - 8,868
     - R17-release-1.2.rst
   * - R18
     - release 2.0 RTL, scan stitch after the tree, trial to final
     - +5.7
     - 0
     - +5.1 SS
     - 0
     - 0 (router)
     - 8,663
     - R18-scan-stitch-after-tree.rst
   * - R19
     - 64-step outline, four trials to global route
     - -24.0 (best)
     - -1,061
     - +6.0 FF
     - 24 edges
     - not run
     - 7,671
     - R19-outline-trials.rst
   * - R20
     - release 2.0, SIGNOFF PASS (recorded)
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R20-release-2.0-signoff.rst
   * - R21
     - release 2.0, SIGNOFF PASS (release bars)
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R21-release-2.0.rst
   * - R22
     - release 2.1 ECO trials; SIGNOFF FAIL on the release 2.0 bench alone
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R22-release-2.1-trial.rst
   * - R23
     - release 2.1 ECO, SIGNOFF PASS (recorded)
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R23-release-2.1-signoff.rst
   * - R24
     - release 2.1, SIGNOFF PASS (release bars); own equivalence recipe
       no answer at its first pass, passed on rerun
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R24-release-2.1.rst
   * - R26
     - equivalence recipe with synthesis stages on the netlists of R20 and
       R23: 25 of 25 passes, beside four or five DRC draws
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R26-equivalence-recipe.rst
   * - R27
     - further DRC draws on the layouts of R20 and R23: 238 and 231 of 330
       windows judged, no marker
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R27-drc-over-srams.rst
   * - R28
     - placement study at 1966.08 MHz, release 2.1 with pipeline cuts
       (-60.9 ps without them)
     - -6.7
     - -6.7
     - n/a
     - n/a
     - n/a
     - 7,994
     - R28-study-1966.rst
   * - R29
     - release 2.1 with the new bench and own checks, SIGNOFF PASS
     - +5.5
     - 0
     - +5.4 SS
     - 0
     - 0
     - 7,406
     - R29-head-signoff-eco.rst
   * - R30
     - placement judge of the 1966.08 MHz cuts, 32 ps more uncertainty
       (J7, frozen RTL)
     - -26.3
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,799
     - R30-grade-cuts.rst
   * - R31
     - SLVT by stage and the flow's aim on R28a's placement
     - -60.9
     - -16,541
     - n/a
     - n/a
     - n/a
     - 7,189
     - R31-slvt-and-aim.rst
   * - R32
     - release 3.0 first layouts: R32a stopped at global route, R32b
       routed and signed off but for the record
     - +5.1
     - 0
     - +1.0 FF
     - 0
     - 0
     - 8,184
     - R32-grade-first-layout.rst
   * - R33
     - recorded sign-off of R32b's layout, SIGNOFF PASS dpd_top_1966
     - +5.1
     - 0
     - +1.0 FF
     - 0
     - 0
     - 8,184
     - R33-grade-recorded-signoff.rst
   * - R34
     - the grade's RTL proved against release 2.1's unit by unit, and
       compared on random traffic; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R34-grade-retiming-proofs.rst
   * - R35
     - release run of release 3.0 (305f324), SIGNOFF PASS dpd_top_1966
       with the release bars
     - +5.1
     - 0
     - +1.0 FF
     - 0
     - 0
     - 8,184
     - R35-release-3.0.rst
   * - R36
     - power estimate on release 3.0's placed and routed databases, every
       register matched by the synthesis record; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R36-place-power-activity.rst
   * - R37
     - release 3.1's RTL proved against release 3.0's, unit by unit and at
       the block's outputs, and compared on random traffic; no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R37-release-3.1-proofs.rst
   * - R38
     - area levers of release 3.1 judged placed; three trials to global
       route on the 65-step outline
     - +1.9 flow
     - 0
     - +3.3 FF flow
     - 2 edges
     - n/a
     - 8,007
     - R38-grade-area-levers.rst
   * - R39
     - clock-tree trials of release 3.1 on 65 steps to the tree stage
       (R39a to R39f); R39g routed release 3.1's RTL, flow gate passed
     - +6.9
     - 0
     - +5.0 FF
     - 0
     - 0
     - 8,083
     - R39-grade-clock-trees-65.rst
   * - R40
     - recorded sign-off of release 3.1 on 65 steps, SIGNOFF PASS
       dpd_top_1966, every own check passed
     - +4.3
     - 0
     - +5.4
     - 4 edges
     - 0
     - 7,851
     - R40-release-3.1-signoff.rst
   * - R41
     - release run of release 3.1 (9c8a9a8), SIGNOFF PASS dpd_top_1966
       with the release bars
     - +4.3
     - 0
     - +5.4
     - 4 edges
     - 0
     - 7,851
     - R41-release-3.1.rst
   * - R42
     - eight further DRC draws on release 3.1's GDS: 195 of 330 windows
       judged, no marker, 135 listed with their reason
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - R42-grade-drc-65.rst
   * - R43
     - release 3.1's layout against release 3.2's mended RTL (netlist
       unchanged), SIGNOFF PASS dpd_top_1966, every own check passed
     - +4.3
     - 0
     - +5.4
     - 4 edges
     - 0
     - 7,851
     - R43-release-3.2-mends.rst
   * - R44
     - release run of release 3.2 (d0a886e), SIGNOFF PASS dpd_top_1966
       with the release bars
     - +4.3
     - 0
     - +5.4
     - 4 edges
     - 0
     - 7,851
     - R44-release-3.2.rst
