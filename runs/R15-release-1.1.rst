.. ----------------------------------------------------------------------------
.. R15-release-1.1.rst : release run of dpd_top 1.1
.. ----------------------------------------------------------------------------

==========================
R15  Release 1.1, passed
==========================

Release 1.1 is commit 222b08d. The run started from a fresh clone of that
commit with an empty build folder, on 15 cores, with the command below. It
rebuilt the layout from synthesis to GDS, wrote the views of both modes at
SS, TT and FF, ran the whole sign-off command with the release bars in both
modes, and then the project's own checks, make macro-paths and the model
check included. It took 68 minutes, with the six further DRC draws below
running beside it.

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

.. image:: images/r14_final.png
   :width: 450

The picture is that of R14, since the layout is the same (below).

Verdict
=======

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock
check found the project's copies of the locked limits and the locked
testbench equal to the locked files, and the record check found all 19
figures of runs/signoff.csv (written by R14) within their 2%. They are
equal. The goals check passed power_mw at 120.4 mW against the goal of at
most 135 mW. Notes of the run that bear on the figures:

::

  size        note: the design has 45993 of the 118000 cells planned
  slack       note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
  corners     note: one set of RC rules serves the slow and the fast corner
  power       note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state,
                    if anything, so power and IR drop are estimates
  ir          note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its
                    20 pin shapes on M9
  exceptions  note: not proved here, and so in need of the project's proof or assertion: the
                    multicycle paths ... at constraints/dpd_top_func.sdc:150, :154
  drc         note: the deck ran on 69 of the die's 345 windows; --seed draws others

The two multicycle exceptions are the lane bound of the DAC lanes. They are
checked by the lane table, which the own checks ran on this layout and which
is named in the constraints as their check.

Figures
=======

The final DEF is equal to R14's byte for byte (md5 63d50007), and so are the
final SPEF files, the LEF, netlist, SPEF, Liberty and SDC views, and the lane
tables. The GDS and the GDS view differ from R14's only in the date records
of the library and its 231 structures (checked record by record). Every
figure therefore equals R14's:

=============================  ===================  ===================
Figure                         Release 1.0 (R12)    Release 1.1 (R15)
=============================  ===================  ===================
Setup, SS                      +5.1 ps, lane 0      +5.6 ps, lane 3
Hold, SS / FF                  +5.4 / +9.1 ps       +5.3 / +10.8 ps
clk_core skew, SS / FF         20.6 / 18.5 ps       26.7 / 18.9 ps
clk_core insertion, SS / FF    221.1 / 132.2 ps     230.9 / 134.3 ps
SRAM clock transition, SS/FF   not reported         65.0 / 32.4 ps
Lanes, SS                      -16.5 to +5.0 ps     -16.7 to +4.5 ps
Lanes, FF                      -8.6 to +4.2 ps      -8.7 to +4.3 ps
power_mw, TT, workload         189.7 mW             120.4 mW
macro_power_mw                 145.9 mW             76.7 mW
clock_power_mw                 5.70 mW              5.63 mW
IR drop, VDD / VSS             0.57% / 0.53%        0.49% / 0.44%
Placed cells                   59,502               61,253
SLVT share                     0.31%                0.45%
Coverage, lines / branches     99.26% / 99.12%      99.26% / 99.12%
Mutants, all / control         30/30, 20/20         30/30, 20/20
Model check                    1,016 figures,       1,016 figures,
                               12.5 ps largest      15.3 ps largest
=============================  ===================  ===================

The worst setup path is a lane bit against its forwarded clock at SS
(g_lane[3].u_lane.dac_data[0] to dac_data[24], +5.6 ps), and the worst hold
path a lane bit at SS (dac_data[7], +5.3 ps). At FF the worst hold path runs
between two u_coef registers into a scan input (+10.8 ps).

Own checks
==========

Each own check passed on the release layout:

::

  clock_report: PASS at ss      skew 26.7 ps, insertion 230.9 ps, SRAM transition 65.0 ps
  clock_report: PASS at ff      skew 18.9 ps, insertion 134.3 ps, SRAM transition 32.4 ps
  macro_paths: corner ss        out of the SRAMs setup +76.8 ps, gate enables setup +260.4 ps
  macro_paths: corner ff        into the SRAMs hold +33.7 ps, gate enables hold +77.4 ps
  lane_table: PASS at ss        lane spread data 1.0 ps, clock 1.0 ps, limit 120
  lane_table: PASS at ff        lane spread data 1.1 ps, clock 1.1 ps, limit 120
  cell_report: slvt_share 0.0045 of standard cells, limit 0.32  PASS
  reset_x: PASS                 rtl, synth and layout netlists, every output known after release
  scan_shift: PASS              16 chains, 810 cycles at scan_clk, 0 wrong, 0 unknown
  equivalence: PASS             routed netlist equal to the RTL, scan_en at 0
  abstract_check: PASS          ss, ff: 1016 figures within tolerance, largest difference 15.3 ps

The equivalence line is the result of make equivalence, which exited 0. At
this run the recipe printed only the tool's exit code; it now ends with the
verdict line shown.

DRC coverage
============

The deck judges a draw of 69 of the die's 345 windows in each run. As for
release 1.0, six further draws (``signoff run signoff/dpd_top.toml --only
drc --seed N``, each with its own --out, 4 cores each, three at a time) were
run on the GDS of R14, which is the release GDS but for its date records,
and scripts/drc_windows.py mapped the windows that the seven draws judged
(R14's own draw and seeds 1 to 6). Every draw passed with no marker in a
judged rule.

=====  ========  ===============  =============
Draw   Windows   Judged markers   Stock markers
=====  ========  ===============  =============
R14    69        0                75,730
1      69        0                74,859
2      69        0                74,773
3      69        0                74,551
4      69        0                72,360
5      69        0                76,375
6      69        0                76,773
=====  ========  ===============  =============

Together these draws judged 195 of the 345 windows (56.5%), north on top,
X for judged:

::

  row 14  ........XXX..XX........
  row 13  .........XX.XXX........
  row 12  X...X....XX.X..........
  row 11  .X......XXX.XX.X....X..
  row 10  .X..XXXX.XXX.XXXX.X.XX.
  row  9  XXXXXXXXXXXXXXXXXXXXXX.
  row  8  XXXXXXXXXXXXXXXXXXXXXXX
  row  7  XXXXXXXXXXXXXXXXXXXXXXX
  row  6  XXXXXXXXXXXXXXXXXXXXXXX
  row  5  .XXXXXXXXXXXXXXXXXXXXX.
  row  4  ..XXXXXXXXXXXXXXXXXXXX.
  row  3  ...X.....XXXXX.XX......
  row  2  ...X.....X..XXX...XXX.X
  row  1  .........X...X.........
  row  0  ........XXX.XXX........

The standard-cell band (rows 4 to 9) is judged but for six windows at its
ends. The other 150 windows, nearly all over the SRAMs, which are black
boxes to the deck, are not judged.

CI
==

.ci/run, from a fresh clone of commit 5b92ce1 (this record's commit) with an
empty HOME and an empty build folder, passed in 23 minutes 5 seconds: the
lock, design, bench, mutants and coverage checks of sign-off, the flow to the
routed layout, the flow gate and its planted faults, the floorplan check and
its faults, early sign-off of the placed layout, sign-off's layout checks,
equivalence, the SLVT share and the reset and scan simulations.
