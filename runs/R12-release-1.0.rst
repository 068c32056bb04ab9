.. ----------------------------------------------------------------------------
.. R12-release-1.0.rst : release run of dpd_top 1.0
.. ----------------------------------------------------------------------------

==========================
R12  Release 1.0, passed
==========================

Release 1.0 is commit b6a5e50. The run started from a fresh clone of that
commit with an empty build folder, on 15 cores, with the command below. It
rebuilt the layout from synthesis to GDS, wrote the views of both modes at
SS, TT and FF, ran the whole sign-off command with the release bars in both
modes, and then the project's own checks, the model check included. It took
51 minutes.

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

.. image:: images/r11_final.png
   :width: 450

The picture is that of R11, since the layout is the same (below).

Verdict
=======

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release run with no check left out. The lock
check found the project's copy of the locked limits equal to the locked file,
and the record check found all 19 figures of runs/signoff.csv within their
2% (they are equal). The five items without a judgement are these. The
configuration freezes no database and lists no rebuilt view or planted fault,
the ASAP7 kit has no antenna rules, and the block has no hardened sub-block.
Notes of the run that bear on the figures:

::

  size        note: the design has 45549 of the 118000 cells planned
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

The figures equal those of R11 and of the README. The final DEF is equal to
R11's byte for byte (md5 0ad5b949), the GDS is equal record for record but
for the date stamps of the library and its cells, and the lane tables of both
corners are equal line for line to runs/lane_table.

=============================  ===================  ===================
Figure                         README (R11)         R12
=============================  ===================  ===================
Setup, SS                      +5.1 ps, lane 0      +5.1 ps, lane 0
Setup, register to register    +68.6 ps             +68.6 ps (u_fir)
Hold, SS                       +5.4 ps, lane out    +5.4 ps, lane 1
Hold, FF                       +9.1 ps              +9.1 ps
clk_core skew, SS / FF         20.6 / 18.5 ps       20.6 / 18.5 ps
clk_core insertion, SS / FF    221.1 / 132.2 ps     221.1 / 132.2 ps
clk_cfg against clk_core       +11.8 / +2.0 ps      +11.8 / +2.0 ps
Lanes, SS                      -16.5 to +5.0 ps     -16.5 to +5.0 ps
Lanes, FF                      -8.6 to +4.2 ps      -8.6 to +4.2 ps
Power, TT, workload            189.7 mW             189.7 mW
IR drop, VDD / VSS             0.57% (4.0 mV)       0.57% / 0.53%
                               worse rail           (4.0 / 3.7 mV)
Placed cells                   59,502               59,502
SLVT share                     0.31%                0.31%
Coverage, lines / branches     99.26% / 99.12%      99.26% / 99.12%
Mutants, all / control         30/30, 20/20         30/30, 20/20
Model check                    1,016 figures,       1,016 figures,
                               12.5 ps largest      12.5 ps largest
=============================  ===================  ===================

The only difference from R11 is in the verdict. R11 wrote runs/signoff.csv
with --record, so its record check had nothing to compare. R12 judged it.

The worst setup path is a lane bit against its forwarded clock at SS:

::

  Startpoint: g_lane[0].u_lane.dac_data[6]$_DFF_P_ (clocked by clk_core)
  Endpoint: dac_data[6] (output port clocked by fwd_clk_0)
       0.2197 ^ lane0_clock_leaf/Y (BUFx6f_ASAP7_75t_L)
       0.2650 v g_lane[0].u_lane.dac_data[6]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       0.2971 ^ dac_data[6] (out)                  data arrival time
       0.1871 ^ lane0_clock_leaf/Y (BUFx6f_ASAP7_75t_L)
       0.1917 v g_lane[0].u_lane.u_fwd_inverter/Y (INVx2_ASAP7_75t_SL)
       0.2598 v fwd_clk[0] (out)
      -0.0200   clock uncertainty
       0.0325   clock reconvergence pessimism
       0.0300   output external delay
       0.3023   data required time
       0.0051   slack (MET)

The worst register hold path is at FF, into a scan input:

::

  Startpoint: u_horner.u_gain_3.sum_q[12]$_DFF_P_
  Endpoint: u_fir.marker_q[2]$_DFF_P_ (SI)
       0.1060 ^ u_horner.u_gain_3.sum_q[12]$_DFF_P_/CLK
       0.1336 v u_fir.marker_q[2]$_DFF_P_/SI       data arrival time
       0.1238 ^ u_fir.marker_q[2]$_DFF_P_/CLK
       0.0080   clock uncertainty
      -0.0142   clock reconvergence pessimism
       0.0069   library hold time
       0.1245   data required time
       0.0091   slack (MET)

Own checks
==========

Each own check passed on the release layout:

::

  clock_report: PASS at ss      skew 20.6 ps, insertion 221.1 ps, clk_cfg mean +11.8 ps
  clock_report: PASS at ff      skew 18.5 ps, insertion 132.2 ps, clk_cfg mean +2.0 ps
  lane_table: PASS at ss        lane spread data 3.4 ps, clock 2.9 ps
  lane_table: PASS at ff        lane spread data 1.7 ps, clock 1.9 ps
  cell_report: PASS             slvt_share 0.0031 of standard cells, limit 0.32
  reset_x: PASS                 rtl, synth and layout netlists, every output known after release
  scan_shift: PASS              16 chains, 810 cycles at scan_clk, 0 wrong, 0 unknown
  equivalence                   routed netlist proved equal to the RTL, scan_en at 0
  abstract_check: PASS          ss, ff: 1016 figures within tolerance, largest difference 12.5 ps

DRC coverage
============

The deck judges a draw of 69 of the die's 345 windows in each run. For the
release it was run with six further draws (``signoff run
signoff/dpd_top.toml --only drc --seed N``, each with its own --out), and
scripts/drc_windows.py mapped the windows that the draws judged from their
clips. Every draw passed with no marker in a judged rule.

=====  ========  ===============  =============
Draw   Windows   Judged markers   Stock markers
=====  ========  ===============  =============
R12    69        0                74,244
1      69        0                74,505
2      69        0                74,136
3      69        0                72,320
4      69        0                71,642
5      69        0                74,840
6      69        0                76,757
=====  ========  ===============  =============

Together these draws judged 199 of the 345 windows (57.7%). The map below
has one character a window, north on top, X for judged:

::

  row 14  ........XXX..XX........
  row 13  .........XX.XXX........
  row 12  X...X....XX.X..........
  row 11  .X......XXX.XX.X....X..
  row 10  .X..XXXX.XXX.XXXX.X.XX.
  row  9  XXXXXXXXXXXXXXXXXXXXXXX
  row  8  XXXXXXXXXXXXXXXXXXXXXXX
  row  7  XXXXXXXXXXXXXXXXXXXXXXX
  row  6  XXXXXXXXXXXXXXXXXXXXXXX
  row  5  XXXXXXXXXXXXXXXXXXXXXXX
  row  4  X.XXXXXXXXXXXXXXXXXXXX.
  row  3  ...X.....XX.XX.XX......
  row  2  ...X.....X..XXX...XXX.X
  row  1  ........XX...X.........
  row  0  ........XXX.XXX........

The draws favour the standard-cell band, whose rows 4 to 9 are judged but
for two windows at the ends of row 4. The macro rows (rows 0 to 3 and 11 to
14) are judged mostly at the pin channels and at the coefficient banks in
the centre. The SRAMs are black boxes there, taken as their LEF pins, so
those windows hold mostly the M5 to M9 wiring and straps over the macros.
The last two draws added 11 windows, so further draws were not run. The
remaining 146 windows, nearly all over the SRAMs, are not judged.

The six draws were run by hand, two at a time with 3 cores each, with the
command that make drc-draws now runs (DRC_SEEDS = 1 to 6), on the GDS of a
rebuild of the same files. That GDS is equal to the release GDS record for
record but for the date stamps.

CI
==

.ci/run was run from a fresh clone of b6a5e50 with an empty HOME while the
draws ran, and passed in 20 minutes 54 seconds, its lock check included.
