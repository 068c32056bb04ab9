.. ----------------------------------------------------------------------------
.. R20-release-2.0-signoff.rst : recorded sign-off of release 2.0
.. ----------------------------------------------------------------------------

==============================================
R20  Release 2.0, signed off and recorded
==============================================

Release 2.0 carries release 1.2's function on the 64-step outline, with
the RTL frozen at 6,560.9 um² of cells (Sankuru-DPD specification, section
18), the scan chains stitched after the clock tree and two spare flops in
each spare cluster (R18). From the files of commit 9858192, make final built
the layout from synthesis with 8 threads in 14 minutes. make views and the
whole sign-off command in both modes with --record followed on that layout,
then every own check of make signoff, as below. It took 40 minutes on 15
cores, beside a CI run of the same commit.

::

  make final image THREADS=8
  make views image THREADS=8
  signoff run signoff/dpd_top.toml -j 12 --record
  make clock-report macro-paths lane-table cell-report reset-x scan-sim \
       scan-links equivalence abstract-check SCAN_DEF=build/dpd_top/final.def

These are the steps of make signoff but for the second build from
synthesis, which repeats the first at a fixed thread count. The release
run rebuilds it from an empty build folder with make signoff. The final DEF
has the MD5 442f57aa.

.. image:: images/r20_final.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds this run's dpd_top rows (die 30,485 um², cells
7,406 um², 39,326 synthesized cells, power 115.55 mW, setup +5.5 ps, hold
+5.4 ps) in place of R14's.

Timing
======

The layout flow needed no ECO: after detailed routing its own report read
setup +11.3 ps at SS and hold +26.2 ps at SS and +6.2 ps at FF, with no
router violation, so the routed database passed on. Sign-off's worst
register path at SS is in the rotator, 70.8 ps inside the clock:

.. code-block:: text

  Startpoint: u_rotator.scale_i_sum_2_q[20]$_DFF_P_
  Endpoint: u_rotator.v_i_q[16]$_DFF_P_
     0.6519 ^ _67939_/CON (FAx1_ASAP7_75t_L)
     0.6881 ^ _67940_/Y (XNOR2x1_ASAP7_75t_L)
     0.7209 ^ rebuffer5411/Y (BUFx12f_ASAP7_75t_L)
     0.7550 ^ u_rotator.v_i_q[16]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)
                                        0.0708   slack (MET)

The worst setup of the block is on lane 3's outputs (+5.5 ps), and the
worst hold on lane 0's (+5.4 ps at SS), both inside the DAC window, which
binds them from both sides.

Release 1.2 against release 2.0
===============================

The figures below set release 1.2 (run R16, on release 1.1's layout) beside
release 2.0 (this run). Timing is sign-off's, the clock and lane figures the
own checks', and the hold and rebuffer cells those of make hold-report.

=================================  ====================  ====================
Figure                             Release 1.2 (R16)     Release 2.0 (R20)
=================================  ====================  ====================
Cell area at freeze                7,552 um²             6,560.9 um²
Synthesized cells                  46,038                39,326
Placed cells (spare)               61,253 (572)          48,157 (748)
Placed cell area                   8,868.0 um²           7,406.0 um²
Die                                32,360.6 um²          30,485.0 um²
Utilization, placed                70.8%                 70.2%
Hold cells                         8,514 (580.1 um²)     3,135 (217.5 um²)
- ending at a scan SI alone        3,649                 274
- at a flop D                      902                   1,433
- at an SRAM pin                   3,019                 1,109
Rebuffer cells                     5,574 (447.5 um²)     4,548 (344.6 um²)
Setup, registers, SS               +46.0 ps              +70.8 ps
Setup, lane outputs, SS            +5.6 ps               +5.5 ps
Hold, SS (lane outputs)            +5.3 ps               +5.4 ps
Hold, registers, FF                +10.8 ps              +9.7 ps
clk_core skew, SS and FF           26.8 ps, 19.0 ps      25.3 ps, 22.9 ps
clk_core insertion, SS and FF      230.9 ps, 134.4 ps    214.6 ps, 127.9 ps
clk_cfg against clk_core, SS, FF   +3.9 ps, -1.5 ps      -5.2 ps, -7.6 ps
SRAM clock transition, SS, FF      65.0 ps, 32.4 ps      64.5 ps, 32.0 ps
DAC window, SS                     -16.7 to +4.5 ps      -16.7 to +4.5 ps
DAC window, FF                     -8.7 to +4.3 ps       -8.6 to +4.2 ps
Lane spread, SS and FF             1.0 ps, 1.1 ps        7.9 ps, 6.1 ps
Power, TT, workload                120.4 mW              115.6 mW
IR drop, VDD and VSS               0.49%, 0.44%          0.59%, 0.62%
SLVT share                         0.45%                 0.34%
Coverage, lines and branches       99.26%, 99.12%        99.29%, 99.13%
Mutants, all and control           30 of 30, 20 of 20    30 of 30, 20 of 20
Latency                            27 cycles             27 cycles
=================================  ====================  ====================

The changes have these causes.

- Area. The levers of the specification's section 18.3 took 993 um² off
  the freeze count. The placed area fell further, by 1,462 um², because the
  hold cells fell by 5,379. Stitching after the tree took the scan links'
  hold cells from 3,649 to 274, and the shared capture write buses left
  256 registers, not 1,024, to drive the SRAM data pins, which took the
  SRAM pins' hold cells from 3,019 to 1,109. Hold cells at flop D pins rose
  from 902 to 1,433, mostly on the delay lines that now store alternate
  polarity with no inverter between two flops.
- Setup. The worst register path gained 25 ps and now lies in the
  rotator. The adders that synthesis had built as ripple chains are bounded
  (R19). The lane outputs stay bound by the window.
- Clock. The tree has 7,315 sinks against about 8,400 in a smaller core,
  and insertion fell by 16 ps at SS. clk_cfg now arrives 5 ps before the
  clk_core mean at SS; it was 4 ps after it. Both are within the 30 ps of
  the specification.
- Lanes. Lane 3's cluster arrives about 8 ps before the other three, data
  and clock alike, so each bit keeps its place in the window and the
  spread between lanes is 7.9 ps of the 120 ps allowed.
- Power. The standard cells take 38.8 mW against 43.7 mW, with fewer
  registers on the clock and the new clock gates, which stop the capture
  write buses and the coefficient read registers when they load nothing.
  The SRAMs take 76.8 mW (72 mW of it the specification's figure of 4 mW
  each), as before.
- IR drop. The drop rose by 0.1 to 0.2 points with less current on a
  smaller grid of the same pitch. It was not traced further, since the
  limit is 3%.

Own checks
==========

Every own check of make signoff passed on this layout. The clock report
read 25.3 ps of skew at SS with the 18 SRAM clock pins within -8.2 and
+1.4 ps of the flop mean. The lane table passed at SS and FF (runs/lane_table).
The SRAM paths had +91.3 ps of setup out of the SRAMs and +104.2 ps into
them at SS, and +42.4 ps of hold into them at FF. The reset simulation
passed on the RTL, the synthesized netlist and the layout netlist (ID
0x44504426), the scan shift passed through 16 chains in 744 cycles, the scan
link check found 7,407 links and no fault, the SLVT share is 0.34%, and
the timing model matched flat timing at 1,016 figures within 12.2 ps.

The project's equivalence recipe did not pass in this pass. Its check of
the routed netlist ended with no answer, which counts as a failure:

::

  equivalence: FAIL final.v not proved equal to the RTL

It ran while the CI run of the same commit held most of the cores. That CI
run proved the same routed netlist (DEF and netlist of equal MD5) equal to
the RTL with the same job, and the recipe run again on this layout after the
other runs had ended passed in 68 s:

::

  equivalence: PASS final.v equal to the RTL, scan_en at 0

The outcome of the recipe thus depended on the load of the machine for the
same inputs. The equivalence checker's own lines of both passes are kept in
the notes on the tools (Tools, section 3, in tools/). This is listed among the known limits. Sign-off's own
equivalence check passed in the whole run.

Not run
=======

The further DRC draws, which judge other windows of the die, were left for
the release run. The deck's own draw judged its windows with no marker.

Correction of 2026-12-24
========================

The causes above put the rise of the hold cells at flop D pins, from 902 to
1,433, mostly on the delay lines that store alternate polarity. That was not
measured. make hold-report now counts those cells by unit and register, and
on this layout it finds 95 of them on the sample and u lines of u_horner and
the sample lines of u_magsq (48 in release 1.2). Most of the rise lies on
other registers, as the table below gives (cells at flop D pins, release
1.2 on the layout of R16, release 2.0 on this one).

=======================================  ===========  ===========
Registers                                Release 1.2  Release 2.0
=======================================  ===========  ===========
Capture write data (u_capture)           none         168
Coefficient unit (u_coef)                3            185
Horner gain carry-save rows              1            107
FIR sample sum and difference            none         98
Delay lines of lever 6                   48           95
All registers                            902          1,433
=======================================  ===========  ===========

The 95 cells on the delay lines take 5.5 um² placed and 26.1 uW, from the
sign-off's power of each instance at TT on the workload.

