.. ----------------------------------------------------------------------------
.. R16-release-1.2-eco.rst : recorded run of the release 1.2 ECO
.. ----------------------------------------------------------------------------

==============================================
R16  Release 1.2 ECO, signed off and recorded
==============================================

Release 1.2 clips each output component symmetrically and reads ID version
2 (Sankuru-DPD specification, sections 4.10 and 17). It is made as a
metal-only ECO on the routed release 1.1 layout. From the files of commit
d992123 the command below rebuilt release 1.1 from synthesis, applied the
patch of eco/ to a copy of the RTL, model and bench, synthesized that copy
as the reference for equivalence, made the ECO on the routed release 1.1
database, and ran the whole sign-off of signoff/dpd_top_eco.toml in both
modes with --record and then the project's own checks. It took 51 minutes
on 15 cores (8 layout threads, 6 sign-off cores).

::

  make signoff-eco THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record

The release 1.1 layout that it rebuilt is R14's: its DEF has the same MD5
(63d50007). The ECO layout, and close views of the patched regions (spare cells of the
change green, wires of the changed nets blue on M2, orange on M3 and red on
M4, all other wires of M2 to M4 grey). The clip's region spans x 180 to 218
um and y 50 to 96 um, beside the output rounding and the lanes:

.. image:: images/r16_final.png
   :width: 450

.. image:: images/r16_eco_clip.png
   :width: 450

The ID bits' region, with c19 at the left and c20 at the right, below the
read data registers:

.. image:: images/r16_eco_id.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv now holds the dpd_top_eco rows of this run next to the
dpd_top rows of R14. The record check compares each configuration with the
rows of its own name, so make signoff judges release 1.1 against R14 and
make signoff-eco judges release 1.2 against this run.

Spare cells
===========

The mapping was written from the spare report of release 1.1 (44 clusters
of 12 cells and a tie cell each) before the script, as eco/spare_map.tsv,
with wire length and timing estimated from placement by the ECO script. It
was changed three times on those estimates and on the router, before this
run:

- The ID bits were first an AND and an OR after the old read data gates, in
  the cluster below the AXI slave (c38). The estimate read -23 ps (bit 4)
  and -49 ps (bit 5) at SS, because an AO22x1 drove 53 um of wire behind the
  late reset term. Each bit is now rebuilt beside its old gate from that
  gate's inputs, an AOI22 and an INVx4 (bit 4 the old AO221 without its C
  input, the ID term; bit 5 the old AND2 or the ID term): +67 and +38 ps in
  the estimate, +142 ps at SS on the extracted layout (below).
- c38's AOI22 could not be routed without a short to its own input net
  (three router calls); c20's AOI22 routed at the first call.
- The clipped bit first drove the lane and capture registers itself, which
  rerouted the lane 0 and lane 2 data nets and touched M5 to M7. Its last
  gate is now an AO22 giving the complement, on the input of the inverter
  that already drove those registers, so their nets keep their wiring.

The clusters and the cells that the change takes are listed below, out of
the twelve logic cells of each cluster. Every other input of a cell stays on
its cluster's tie net, which holds it low, so an AOI21 or AOI22 with one
input pair low serves as a NAND2.

=======  ============  ================  =====  =======================================
Cluster  Place (um)    Placed for        Taken  Cells, new nets
=======  ============  ================  =====  =======================================
c43      197.8, 73.3   u_round           6      NAND2 x2, AOI21, NOR2 x2, AO22:
                                                eco_i_a1 to a3, b1, b2, r0n
c15      203.7, 73.4   grid              5      NAND2 x2, AOI21, AOI22, NOR2:
                                                eco_i_a4, c1, eco_q_a4, a5, b3
c23      203.7, 91.6   grid              6      NAND2 x2, AOI21, AOI22, NOR2 x2:
                                                eco_i_a5 to a7, b3, b4, c2
c07      203.7, 55.2   grid              6      NAND2 x2, AOI21, AOI22, NOR2 x2:
                                                eco_q_a1 to a3, b1, b2, c1
c27      212.1, 85.4   g_lane[3]         3      NAND2 x2, NOR2: eco_q_a6, a7, b4
c26      212.1, 76.7   g_lane[2]         1      NAND2: eco_q_c2
c24      212.1, 63.1   g_lane[0]         1      AO22: eco_q_r0n
c20      123.5, 91.6   grid              2      AOI22, INVx4: eco_id4_n, eco_id4
c19       96.8, 91.6   grid              2      AOI22, INVx4: eco_id5_n, eco_id5
=======  ============  ================  =====  =======================================

That is 32 of the 108 logic cells of nine clusters; the other 35 clusters
are whole. Counted by kind: 18 NAND2 functions (11 NAND2 cells, 4 AOI21
and 3 AOI22 with one input pair low), 8 NOR2, 2 AO22, 2 AOI22 used whole
and 2 INVx4. The ECO script's report (reports/5_1_patch.rpt) gives each cell's
inputs and the placement estimate of each new net's length, 0.4 to 54.6 um
(eco_id5, the longest, runs from c19 to the bit 5 register).

ECO
===

The ECO steps, from the log of this run:

::

  eco: 32 spare gates and 6 moved loads in eco/spare_map.tsv
  scan_links: 8408 links in 16 chains, 0 faults
  eco: 81 nets changed, 32 of them new
  eco: 68558 nets held with 1145018 shapes, 81 nets to route
  eco: 0 router violations on the changed nets
  splice: 81 nets spliced, 0 vias added, build/dpd_top_eco/5_3_metal.def.partial

The six moved loads are four pins: the inputs of the two inverters that
drive the lane 0 and lane 2 bit-0 registers and the output capture data
registers (two load rows each), and the inputs of the repair buffers ahead
of the bit 4 and bit 5 read data registers. Every scan link of the chain
table was checked after the edit; with one link moved on purpose the check
fails (below). The 81 changed nets are the 32 new nets, the 30 QN nets and
the read data inputs that gained a load, the two inverter input nets and
two read data nets that lost one, and nine tie nets. The scratch routing
took 18 s, and every other net of the layout is the same in the DEF.

Frozen layout
=============

The [frozen] check of signoff/dpd_top_eco.toml passed 12 of 12 items
against the routed release 1.1 DEF:

::

  frozen: base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes each
  frozen: layer/V6, M7, V7, M8, V8, M9: 0 changes each
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81

The layers that the change touches were found by the same check with every
metal and via layer named (make eco-masks, among the change's own checks):

::

  fail layer/M1: 71 changes       fail layer/V1: 71 changes
  fail layer/M2: 81 changes       fail layer/V2: 80 changes
  fail layer/M3: 80 changes       fail layer/V3: 51 changes
  fail layer/M4: 51 changes       fail layer/V4: 3 changes
  fail layer/M5: 3 changes        fail layer/V5: 2 changes
  fail layer/M6: 2 changes

The change thus takes eleven masks, M1 to M6 and V1 to V5. The new wires
lie on M1 (pin access) to M4, the scratch session's routing layers. M5, M6,
V4 and V5 change only where three rerouted nets lose their old wires: the
QN net of u_round.r_i[11] and two read data nets of the ID bits, which
gain or lose a load. V6, M7 and the power layers are held. A version that
moved the lane and capture loads themselves had also touched M7 and V6.

Patched paths
=============

make eco-paths times every new net of the spare table on the extracted
layout, one corner a session, and reports the worst setup and hold path
through each. Run on this run's layout from the next commit:

::

  eco_paths: corner ss worst setup  +141.7 ps through eco_id5_n
  eco_paths: corner ss worst hold   +109.7 ps through eco_i_r0n
  eco_paths: corner ff worst setup  +372.3 ps through eco_id5_n
  eco_paths: corner ff worst hold    +49.6 ps through eco_i_r0n

The clip's paths, from the round registers through four gate levels and the
old inverter to the lane and capture registers, keep +216.5 ps or more of
setup at SS. The ID bits' paths start at the core reset register, as they
did in release 1.1 (+81.3 and +102.1 ps at SS in the flow's timing of
R14), and now pass one AOI22 and one INVx4 in place of the old AO221 and
AND2. Hold is least on the lane bit-0 registers, whose clock is late.

Figures against release 1.1
===========================

The figures below are sign-off's (report.json of each run) and the own
checks'. Every one is release 1.1's, or within 0.1 ps of it.

=============================  ===================  ===================
Figure                         Release 1.1 (R14)    Release 1.2 (R16)
=============================  ===================  ===================
Setup, SS (worst, lane 3)      +5.6 ps              +5.6 ps
Hold, SS / FF                  +5.3 / +10.8 ps      +5.3 / +10.8 ps
Shift mode hold, SS            +25.6 ps             +25.6 ps
clk_core skew, SS / FF         26.7 / 18.9 ps       26.8 / 19.0 ps
clk_core insertion, SS / FF    230.9 / 134.3 ps     230.9 / 134.4 ps
SRAM clock pin transition      65.0 / 32.4 ps       65.0 / 32.4 ps
Lane window, SS                -16.7 to +4.5 ps     -16.7 to +4.5 ps
Lane window, FF                -8.7 to +4.3 ps      -8.7 to +4.3 ps
Lanes against each other       1.0 / 1.1 ps         1.0 / 1.1 ps
SRAM read paths, SS setup      +76.8 ps             +76.8 ps
Into the SRAMs, FF hold        +33.7 ps             +33.7 ps
Gate enables, SS setup         +260.4 ps            +260.2 ps
Power, TT, workload            120.4 mW             120.4 mW
IR drop                        0.49%                0.49%
SLVT share                     0.45%                0.45%
Placed cells, cell area        61,253, 8,868.0 um2  61,253, 8,868.0 um2
Synthesized cells              46,038               45,664
Wire length                    412,651 um           413,269 um
Mutants, all / control         30/30, 20/20         30/30, 20/20
Coverage, lines / branches     99.26 / 99.12%       99.26 / 99.12%
Abstract check, largest diff   15.3 ps              15.3 ps
DRC markers (run's draw)       0                    0
=============================  ===================  ===================

The 0.1 ps moves of clock skew, insertion and one enable path come from
extraction: the rerouted wires pass near clock leaves, and their coupling
is in the extracted parasitics. At the lane pins the early and late margins
are the same to 0.1 ps at every pin at both corners, and the absolute
arrivals move by 0.1 ps at most. The synthesized cell count is that of the
patched RTL, the reference for equivalence, and is not the layout's: the
layout keeps release 1.1's cells. The wire grows by 618 um, the new wires
less those removed.

Function
========

The patched bench passed its twelve runs on the patched RTL and on the ECO
netlist (bench 16 of 16, gatesim 24 of 24). Mutants were drawn on the
patched RTL. One fell in the new term (dpd_round.sv, '~|r_q[14:1]' stuck at
1) and was caught. Equivalence passed in sign-off against the synthesis of
the patched RTL (equiv) and against the patched RTL itself (rtl), both with
scan_en at 0.

The patched bench was also run once on the release 1.1 RTL (rtl/, with the
patched model and bench) in the simulator, for the pass-through, overflow
and workload runs. Each ended in BENCH FAIL after its 40-error limit, the
first errors being:

::

  ERROR cycle 85: ID reads 44504416, expected 44504426
  ERROR cycle 220: sample 92: dac_data 80005f81, model 80015f81 (input 80005f81)
  ERROR cycle 220: sample 92: pass-through output 80005f81, expected 80015f81 from input 80005f81
  ERROR cycle 226: sample 98: dac_data 80008000, model 80018001 (input 80008000)

Own checks
==========

Every own check of the change passed on the ECO layout, but one planted
fault, whose script failed to run:

::

  clock_report: PASS at ss      all sinks 26.8 ps, insertion 230.9 ps, SRAM transition 65.0 ps
  clock_report: PASS at ff      all sinks 19.0 ps, insertion 134.4 ps, SRAM transition 32.4 ps
  macro_paths: corner ss        from the SRAMs setup +76.8 ps, gate enables setup +260.2 ps
  macro_paths: corner ff        into the SRAMs hold +33.7 ps, gate enables hold +77.4 ps
  lane_table: PASS at ss        lane spread data 1.0 ps, clock 1.0 ps, limit 120
  lane_table: PASS at ff        lane spread data 1.1 ps, clock 1.1 ps, limit 120
  cell_report: slvt_share 0.0045 of standard cells, limit 0.32  PASS
  reset_x: PASS                 patched RTL, its synthesis and the ECO netlist, ID 44504426
  scan_shift: 32 flops held after edge 554
  scan_shift: PASS (16 chains, 810 cycles at scan_clk)
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 15.3 ps)
  scan_links_case: PASS (the check failed on the bad input)
  scan_round_fault: FAIL (no round register or no clip net in build/dpd_top_eco/final.def)

The scan shift simulation held both round registers at 0x8000 once every
chain was full (DR-14). The scan link check of the ECO script failed, as it
must, with one SI moved two flops back (chain 3). The equivalence recipe
proved the ECO netlist equal to the patched RTL. Run against the release
1.1 RTL it printed its FAIL line, with a difference on dac_data[0].

The last line is a fault of the case script, not of the layout. It fed the
scan link after u_round.r_i[0] from the clip net by its name before the last
mapping change (eco_i_r0), and stopped. Fixed in the next commit to take
eco_i_r0n, the complement of the clipped bit, the QN polarity of the link,
and run on this run's layout:

::

  scan_round_fault: hold27175/A fed from eco_i_r0n
  scan_shift: 32 flops held after edge 554
  scan_shift: chain 13   554 flops   256 bits compared     1 wrong     0 unknown
  scan_shift_case: PASS (the check failed on the bad input)

Without the held state (SCAN_SIM_ARGS empty) the same faulty netlist passed
the random shift, as DR-14 expected: the held state is what finds it.
make signoff-eco ended with exit 2 on that case alone.

Not run in this run
===================

The further DRC draws over the windows of the changed wires belong to the
release run (R17). The patched-path check (make eco-paths) and the close
views were added after this run; they were run on this run's layout from
the next commit, and their figures are given above.
