.. ----------------------------------------------------------------------------
.. R38-grade-area-levers.rst : area levers of release 3.1 and the freeze count
.. ----------------------------------------------------------------------------

=========================================================
R38  Area levers of release 3.1, judged placed and routed
=========================================================

Release 3.1 takes the 1966.08 MHz grade from 66 to 65 row steps. By the
outline rule of the specification (section 11.1) the freeze count must fall
below 7,176.1 um² by more than the synthesis noise of about 35 um², so
below 7,141.1 um². Every figure at freeze below is ``make area-report``
(cell area by unit and kind, flops at their scan twin) with today's
synthesis settings (LVT and RVT only), and every placed figure is the
flow's or the placement judge's (``make judge``, 32 ps more setup
uncertainty than the constraints).

Baseline
========

Release 3.0's RTL (305f324) synthesized today gives 7,398.4 um² in 43,172
cells and 8,929 flops, the same figure as the floorplan log of its release
build (cell area with scan flops). The frozen count of ca602f8 (7,342.2 um²)
was taken with SLVT allowed in synthesis and before the input unit's change
(f2d0f9e). Release 2.1's folded RTL (4845b4c) gives 6,948.7 um² and 7,307
flops with the same settings. The flops that the grade added are located
by unit in the next table.

=================  =========  =========  ========  ===============
Unit               2.1        3.0        Added     3.1 (freeze)
=================  =========  =========  ========  ===============
FIR                2,960      3,704      +744      3,625
Horner             1,419      1,609      +190      1,517
Rotator            821        980        +159      944
Sine table         90         108        +18       108
Magnitude squared  286        282        -4        265
Input              33         34         +1        34
Capture            673        1,187      +514      548
Others             1,025      1,025      0         1,025
=================  =========  =========  ========  ===============

The datapath cuts of release 3.0 come to 1,108 flops and the capture
readback to 514 (the plan's 1,150 and 512 were estimates).

Levers
======

Lever 1 makes the capture read a two-cycle path. The 16 capture macros'
half words reach one 32-bit read register (select_data_q) through the half
select and a 16-to-1 select, and the register loads at the second edge
after the macro's read edge. The half select and a one-hot macro select
load with the accepted read and hold to the next one. macro_word_q,
group_data_q and the stage selects go (665 flops). The functional
constraints carry the exception from the macros' clock pins and the select
registers to the register's data pins, and the RTL assertion
read_multicycle_check guards it (specification, section 21.1, and
interface, section 7.3).

Lever 2 moves cuts that sit on a wide carry-save pair to the narrower point
of the same stage. In the five multiply-adds, the FIR's stage 5, the
magnitude squared and the rotator's scaled samples, the sum and carry rows
below the rounding point are added in the stage that registered them, and
only their carry is kept. The new carry registers join synthesis's 290 ps
bound of the adder registers. Lever 3 drops the FIR stage-3 columns that
the tree leaves constant. A further move (the phase delayed in the sine
table in place of cosine and sine in the rotator, 50 flops) crossed two
units and was left out, so that each changed unit keeps a proof of its
own.

=======================================  =====  ==========  ============  ==========
Step                                     Flops  Freeze um²  Judge placed  Worst unit
                                                            um²           with margin
=======================================  =====  ==========  ============  ==========
305f324 today                            8,929  7,398.4     7,786.4       -29.8
Lever 1 alone                            8,264  7,134.2     7,757.2       -47.3
Multiply-adds, low carry                 -95    7,382.3     7,825.6       -16.1
FIR stage 5, low carry                   -46    7,346.9     7,764.3       -29.3
Magnitude squared, low carry             -17    7,299.3     7,740.0       -32.8
Rotator stage 2, low carry               -36    7,292.3     7,704.2       -21.0
FIR stage 3, constant columns            -34    7,228.0     7,644.5       -37.8
Freeze (e0b56b3)                         8,036  7,000.3     see below     see below
=======================================  =====  ==========  ============  ==========

The lever-2 rows are cumulative, without lever 1, and were judged on a
branch of their own. Only the last of them also holds the left-out move
(-50 flops, about 30 um² at freeze). The judge
moves unchanged stages by 10 to 35 ps between nearly equal netlists, as in
run R30. The worst unit with the margin is the magnitude squared in most
rows, on a path from u_input.accept_q that no lever touched (-29.8 ps at
305f324 already).

The placement judge of lever 1 (66-step outline, before the read
register took its own clock gate) read the worst path into the read
register, with the 32 ps margin and the multicycle applied, by start point
class: +160.4 ps from the macros' clock pins, +171.9 ps from the select
registers and +111.6 ps from the valid chain, all well within 5% of the
period.

The freeze count is 7,000.3 um² in 41,416 cells (commit e0b56b3), 175.8 um²
below the 65-step threshold and 398.1 um² below release 3.0's baseline.

Placement and global route
==========================

Three trials took the levers to global route on the 65-step outline at
8 threads, with the half selects in the pin channels.

- T1, lever 1: the load enable (word_valid_q) drove the 32 read registers,
  which the placer spreads towards the macros, through one weak inverter
  (38.9 fF, 515 ps slew): -382 ps at global placement. Timed placement
  then sized 2,978 flops up to SDFHx4 (+606.6 um² of repair against
  +289.4 um² for release 3.0). The read register now takes its clock from
  a gate of its own (u_read_gate), and its enable drives that gate alone.
- T2, with the gate: the placement repair fell to +301.6 um², but setup
  repair at global route could not mend an input port path
  (in_frame to u_input.frame_q, -10.9 ps) in its LVT/RVT pass, and its
  SLVT pass then sized every cell of the block together: 18,574 cells
  changed, 13,730 of them to SLVT, 38.8% SLVT against the 32% limit. That
  pass now changes only the cells of failing paths.
- T3, the frozen RTL: 2 global-route edges over capacity, setup +1.9 ps
  at SS and hold +3.3 ps at FF by the flow's aim, 8,006.7 um² of cells
  (release 3.0: 8,178.6 um² at the same stage), 70.3% utilization, SLVT
  3.4%.

=======  ==========  ===========  ===========  ========  =====  ========
Trial    Cells um²   Setup SS     Hold FF      Overflow  SLVT   Util.
         (GR)        (ps)         (ps)         edges
=======  ==========  ===========  ===========  ========  =====  ========
3.0      8,178.6     +4.9         (R32b)       10        16.5%  68.8%
T1       8,109.9     +8.5         +5.9         3         27.9%  70.7%
T2       8,049.2     +5.0         -0.5         17        38.8%  70.5%
T3       8,006.7     +1.9         +3.3         2         3.4%   70.3%
=======  ==========  ===========  ===========  ========  =====  ========

Open
====

Timed global placement still sizes about 3,500 flops up to SDFHx4 on the
frozen netlist (95 on release 3.0's); about half are sized down again by
global route. Its repair area is bimodal across the judge's runs (about
+300 or +600 um²) on netlists that differ little, and its trigger was not
found. The freeze-to-placed growth of the levers is therefore larger than
release 3.0's, and the saving at global route (172 um²) is less than at
freeze (398 um²). The west inputs' clock was not yet at the mean arrival
in these trials.
