.. ----------------------------------------------------------------------------
.. integration.rst : chip-top integration notes
.. ----------------------------------------------------------------------------

=============================
Sankuru-DPD integration notes
=============================

1  Block
========

dpd_top is the digital predistortion datapath of one transmit chain, and the
chip carries sixteen copies, one per antenna path. It is a single hardened
level in the ASAP7 PDK with 48,157 placed standard cells at six FIR taps
(release 2.0, run R20), 748 of them spare cells (section 8), and 18 SRAM
macros. The decap cells (section 6) and the filler cells come on top of
that count. The outline was fixed at RTL freeze from the measured cell
area. The die is 213.84 x 142.56 um (30,485.0 um²) with a core of
207.36 x 138.24 um. The pins are placed by edge as below, and section 13.1
gives their positions.

=====  ==================================================  ======================
Edge   Ports                                               Position
=====  ==================================================  ======================
West   in_data[31:0], in_valid, in_frame                   mid-height
East   dac_data[31:0], dac_frame[3:0], fwd_clk[3:0]        mid-height, lane order
North  s_axi_*, clk_core, clk_cfg, core_rst_n, cfg_rst_n   centre
South  scan_en, scan_in[15:0], scan_out[15:0]              centre
=====  ==================================================  ======================

The block uses M1 to M7 for signals and M8 and M9 for supply over the whole
core, so the chip top cannot route over it. The ports are described in
Sankuru-DPD interface, section 2.

Sections 1 to 11 describe the 1474.56 MHz grade as built in release 2.0, and
sections 12 to 14 what releases 1.2 and 2.1 change. Release 3.0, the
1966.08 MHz grade, has a larger outline, other pin positions and faster
clocks, so it is not a drop-in for a release 2.x slot. Section 15 gives its
outline, pins and clocks. Release 3.1 of the same grade takes an outline
one row step smaller, so it is not a drop-in for a release 3.0 slot either.
Section 16 gives its outline, pins and figures beside release 3.0's.

2  Clocks
=========

The clock pins must be driven as below in releases 1.0 to 2.1. Release 3.0
runs them at 1966.08 MHz and 983.04 MHz (section 15.2).

==========  ===========  ==========================================================
Pin         Frequency    Requirement
==========  ===========  ==========================================================
clk_core    1474.56 MHz  from the chip PLL
clk_cfg     737.28 MHz   divided by 2 from the same PLL, rising edges aligned with
                         every other rising edge of clk_core at the pins
both        100 MHz      tester clock on both pins in shift mode, scan_en at 1
==========  ===========  ==========================================================

The paths between clk_core and clk_cfg are timed single-cycle in both
directions and have no synchroniser. The block constraints add 20 ps of pin
skew to the setup and hold uncertainty of those paths, so the chip must hold
the skew between the clk_core and clk_cfg pins within 20 ps on their aligned
rising edges, either way round, at SS and at FF. This is a required check of
the chip top. A skew beyond 20 ps is not covered by the block timing.

The forwarded clocks fwd_clk[3:0] are clk_core inverted inside the block. The
lanes switch on the rising edge of clk_core and the DAC samples on the rising
edge of fwd_clk, so the DAC sampling point sits half a clk_core period after
the data edge only while clk_core has a 50% duty cycle at the pin. The
insertion delays of the block trees are listed in section 11.

Each SRAM macro is clocked through its own clock gate, which passes clk_core
only in the cycles in which the macro is read or written (Sankuru-DPD
specification, section 10.1). The chip sees this only as lower power
(section 6) and in the block's clock tree, whose macro clock pins arrive with
the registers, at -8.2 to +1.4 ps from the mean flop arrival at SS
(run R20). Nothing changes at the ports or in the constraints that the chip
must meet.

3  Resets
=========

core_rst_n and cfg_rst_n are active low and asynchronous at the pins. Each
passes a two-stage synchroniser in its own domain and acts synchronously, so
both clocks must run while either reset is low. The minimum lengths are listed
below.

==========  ======================  =========
Reset       Minimum length          Time
==========  ======================  =========
core_rst_n  64 cycles of clk_core   43.4 ns
cfg_rst_n   16 cycles of clk_cfg    21.7 ns
==========  ======================  =========

The times are those of the 1474.56 MHz grade. Release 3.0 takes the same
numbers of cycles (section 15.2). The resets may be asserted together or
alone, in any order and at any time, and released in any order. At power-up
both are held low with both clocks running for at least 43.4 ns. The CPU
may present its first access in the first clk_cfg cycle after the
synchronised resets release, and the bus accepts no transfer before that. What each reset alone does is given in Sankuru-DPD
specification, section 8, and the outcome of a reset in mid-transfer in
Sankuru-DPD interface, section 8.3.

scan_en must be 0 in func mode. It is the test enable of the clock gates, and
it gates scan_out, which is then 0.

4  Port timing
==============

The port budgets below are the specification's limits. Input and output
delays count from the mean arrival of the clock at the block registers, so the
chip must time the block with the Liberty models of section 7, which carry the
block clock latency. The DAC lanes are timed against the forwarded clock at
the pins instead (section 5).

================  =====  ===========  ===========  ==========================
Ports             Mode   Min          Max          Clock
================  =====  ===========  ===========  ==========================
in_*              func   0 ps         300 ps       clk_core, input delay
s_axi_* inputs    func   0 ps         650 ps       clk_cfg, input delay
s_axi_* outputs   func   0 ps         650 ps       clk_cfg, output delay
dac_*             func   -30 ps       +30 ps       fwd_clk[k], at the pins
all ports         shift  0 ns         3 ns         scan_clk, input and output
================  =====  ===========  ===========  ==========================

Every input is assumed to be driven by a BUFx4_ASAP7_75t_R cell, and every
output to drive 10 fF.

5  DAC lanes
============

Lane k carries dac_data[8k+7:8k] and dac_frame[k] against fwd_clk[k]. At the
block pins each of the nine bits of a lane switches within ±30 ps of the
falling edge of its lane clock, at SS and at FF. After the block uncertainty
of 20 ps for setup and 8 ps for hold, data minus clock at the pins lies in
[-22, +10] ps. The lanes may differ from each other by up to 120 ps, which the
DAC FIFO absorbs. The window holds at the block pins only, so the routes from
the ten pins of a lane to the DAC must be matched by the chip.

The lane table gives the arrival of each east-edge bit against its lane
clock at SS and at FF. Its summary by lane is below, from run R20, with the
earliest data against the latest clock and the latest data against the
earliest clock, and the clock at the pins as the mean of its early and late
arrival, counted from the clk_core edge at its pin (SS / FF).

====  ==================  ==================  ====================
Lane  SS, data - clock    FF, data - clock    Clock at the pins
====  ==================  ==================  ====================
0     -16.6 to +4.1 ps    -8.6 to +3.9 ps     275.2 / 162.0 ps
1     -16.6 to +4.1 ps    -8.6 to +3.9 ps     274.8 / 161.5 ps
2     -16.7 to +4.0 ps    -8.6 to +3.9 ps     274.8 / 161.7 ps
3     -16.6 to +4.5 ps    -8.5 to +4.2 ps     267.1 / 155.8 ps
====  ==================  ==================  ====================

6  Supply and IR drop
=====================

The supply pins are the vertical M9 straps over the whole core, on the
nets VDD and VSS. M8 carries horizontal straps below them. The chip grid must
connect to every M9 strap of both nets.

The block draws 115.6 mW at TT on the bench's workload (run R20), about
0.17 A at 0.7 V. Of this, 76.8 mW is in the SRAMs, as their timing views give
it, and 72 mW of that is the fixed 4 mW a macro of the specification's
limits. The block's static IR drop limit is 3% of 0.7 V, which is 21 mV on
each rail. In a hierarchy the limit is split between the levels, since their
drops add. dpd_top is analysed as one level and takes the whole 21 mV,
measured from its M9 pins down to the cells. The drop in the chip grid up to
those pins is not inside this figure, and the chip budget must hold it
separately. The analysis takes 4 mW for each of the 18 SRAMs. Sign-off read
4.11 mV (0.59%) on VDD and 4.32 mV (0.62%) on VSS in run R20, with each rail
fed at its M9 pins.

The block holds 13,040 decap cells (run R20) placed before detailed routing
near the clock buffers, the lane leaves and the SRAM pin edges. The 12,960
of release 1.1 added 30.5 pF between VDD and VSS at TT and 0.7 V, from an
ngspice characterisation of each decap cell of the kit (DECAPx10 gives
5.36 fF), and those of release 2.0 were not counted again. In release 1.0
they were 13,655 cells and 31.5 pF (run R11). The static drop
analysis does not count them.

7  Hand-off views
=================

make views builds the views below from the routed block under
build/dpd_top/views. These are the views of release 1.1, and those of
release 1.2 are given in section 12. The chip takes dpd_top as a hard macro
from the LEF, the Liberty models and the GDS. The netlist, SPEF and SDC serve
flat timing of the block inside the chip and a rerun of the block timing.

=====================  =====================  ==============================================
View                   Files                  Use at the chip top
=====================  =====================  ==============================================
GDS                    dpd_top.gds            merged into the chip GDS, SRAM layouts included
LEF                    dpd_top.lef            placement and routing, pins on their edges,
                                              M1 to M9 obstructed over the core
Liberty, func          dpd_top_func_ss.lib,   chip timing in func mode, one model a corner
                       _tt.lib, _ff.lib
Liberty, shift         dpd_top_shift_ss.lib,  chip timing in shift mode, one model a corner
                       _tt.lib, _ff.lib
Netlist                dpd_top.v              routed netlist with the scan chains, SRAMs as
                                              instances, for flat timing and equivalence
SPEF                   dpd_top_ss.spef,       extracted parasitics of the routed block
                       dpd_top_ff.spef
SDC                    dpd_top_func_ss.sdc    block constraints of each mode as resolved at
                       and so on, six files   each corner, with the SRAM scales
=====================  =====================  ==============================================

Each Liberty model is written in a session of one mode at one corner, from
constraints without a driving cell on the clock ports. With several corners
loaded, the fast model would take the slow clock-to-output, and a driving
cell on a clock port would be counted into every arc. Both would let the chip
read hold better than it is. The SDC views have the driving cells back.

The kit has one set of extraction rules, so the SS and FF parasitics are the
same extraction, and the TT model is written from the SS file. The SS and FF
SPEF files of run R20 are equal byte for byte. The views of release 2.0 were
written by run R20 from commit 9858192. Those of release 1.1 were written by
run R14 and rebuilt by its release run R15 from 222b08d.

The functional models time the inputs and the AXI ports against clk_core and
clk_cfg, and give the arrival of dac_data, dac_frame and fwd_clk from the
rising edge of clk_core at its pin. The shift models leave scan_en free, so
that its arcs into the scan flops and clock gates and through the scan_out
gates appear, and split the tester clock into one clock a pin (clk_core and
clk_cfg), so that each pin keeps its own arcs. The chip must drive both clock
pins from scan_clk in shift mode.

7.1  Check of the model
-----------------------

make abstract-check times a wrapper that holds dpd_top as its LEF and
functional Liberty model only, with the block's own port constraints, and
compares it with the flat routed block at SS and at FF, port by port. It
compares setup and hold slack at in_* and the AXI inputs and outputs, the
arrival of every dac_data, dac_frame and fwd_clk bit, and each lane bit's
data minus clock against the lane table. It fails on any figure outside the
tolerance below and on any port that is missing from the model or the flat
timing. make abstract-check-case moves one arc of the model by 10 ps and must
see the check fail.

The tolerance is 5 ps either way. The model sees the clock pins as lumped
loads and interpolates its tables, which put the signed-off layout's figures
within about 2 ps of the flat timing. A slack may read up to 20 ps worse in
the model than flat, because the model takes a longer delay than the flat
timing on some state-dependent arcs of complex cells (s_axi_awaddr hold read
15 ps worse at SS on an earlier layout). A worse slack hides no miss at the
chip top. In run R20 the check passed at SS and FF with 1,016 figures
compared and a largest difference of 12.2 ps (15.3 ps in run R14).

7.2  What the model cannot carry
--------------------------------

Three kinds of timing in the block cannot be carried by a Liberty model. The
chip must take them as below.

=================================  ==============================================================
Item                               What the chip must do instead
=================================  ==============================================================
Lane window                        The lane bits and their fwd_clk leave the model by separate
                                   arcs, so the chip would lose the common clock path that the
                                   block credits (36.4 to 36.7 ps at SS, 20.0 to 20.2 ps at FF).
                                   The window is held at the block pins by the lane table, and
                                   the chip checks only that the ten routes of each lane from
                                   the pins to the DAC are matched.
core_rst_n, cfg_rst_n, scan_in     The block bounds these pins to their first flops by
in func mode                       set_max_delay without clock latency (one clk_core period,
                                   two for cfg_rst_n). A model folds the latency into its arcs,
                                   so these bounds are timed flat only. The chip bounds its own
                                   path up to each pin.
scan_en in func mode               held at 0 by case analysis, so the functional models have no
                                   arc from it. The chip holds it constant in func mode.
=================================  ==============================================================

8  Spare cells
==============

The block carries 748 spare cells for metal-only changes, about 1% of the
placed cells, in 44 clusters of 17. Each cluster holds the cells below, all
LVT, and a TIELOx1_ASAP7_75t_L that holds every gate input of the cluster
low. The gate outputs are left unconnected. The kit has no 2:1 multiplexer,
so an AO22 with a spare inverter on the select serves as one.

===========================  =========================================
Function                     Cells (ASAP7_75t_L)
===========================  =========================================
Inverters                    INVx1, INVx2, INVx4
Buffers                      BUFx2, BUFx4f
NAND and NOR                 two NAND2x1, two NAND2x2, NOR2x1, NOR2x2
AND-OR-invert and AND-OR     AOI21x1, AOI22x1, AO22x1
Scan flops                   two SDFHx1
Tie                          TIELOx1, one a cluster
===========================  =========================================

The cells are named spare_cNN_<cell>_<copy> (for example
spare_c07_nand2x1_0), the tie cell spare_cNN_tielo and its net spare_cNN_tie,
so the pattern spare_c* finds them in the netlist and the DEF. The spare
flops are named spare_cNN_flop_<copy>. Twenty-four
clusters stand on an 8 x 3 grid over the band between the macro rows, and
twenty more are placed at the units by the median of each unit's cells after
global placement: seven at the FIR, three each at the Horner evaluator and the
rotator, one each at the magnitude-squared unit and the output rounding, one
at each of the four DAC lanes, and one at the band's north edge below the AXI
slave. The layout report 2_2_spares.rpt gives each cluster's centre and its
nearest unit. To use a spare, its inputs are taken off the tie net and joined
to the new logic, and its output is routed. The gates are marked dont_touch
in the layout database, so no repair step removes or resizes them.

A spare flop has D on the tie net, SE on scan_en, and its clock from a leaf
of the clk_core tree, and it is stitched into a scan chain like any other
flop, so it holds 0 in func mode. A change that takes one moves its D to the
new logic and adds its functional loads to the QN net, which keeps its scan
link. The flops are not dont_touch, because the tree builder refuses such a
sink, so repair may resize them.

The floorplan check in CI counts them (at least 0.8% of the placed cells),
checks that every gate input and every spare flop's D is on its cluster's
tie net and no gate output is connected, and that each datapath unit, each
lane and the AXI slave has a cluster within 8 um.

9  Checks of the chip top
==========================

The block timing and drop figures hold only while the chip top meets the
conditions below, which it must check in its own flow.

====================================  ======================================================
Item                                  Requirement at the chip top
====================================  ======================================================
clk_core to clk_cfg pin skew          within 20 ps on aligned rising edges, either way,
                                      at SS and FF (section 2)
clk_core duty cycle                   50% at the pin, since the DAC samples on the rising
                                      edge of fwd_clk, which is clk_core inverted
                                      (section 2)
DAC routes                            the ten routes of each lane from the block pins to
                                      the DAC matched, so the ±30 ps window holds at the
                                      DAC; lanes may differ by up to 120 ps (section 5)
Resets                                core_rst_n at least 64 clk_core cycles and cfg_rst_n
                                      at least 16 clk_cfg cycles, with both clocks running
                                      (section 3)
scan_en                               0 in func mode
Shift mode                            scan_clk of 100 MHz on both clk_core and clk_cfg,
                                      scan_en at 1, timed with the shift views (section 7)
Supply                                every M9 strap of VDD and VSS joined to the chip grid
Drop above the block pins             held within the chip's own share, since the block's
                                      21 mV are measured from its M9 pins (section 6)
Port timing                           the block's Liberty model of each corner and mode,
                                      with the port budgets of section 4
====================================  ======================================================

10  Known limits
================

The following limits of the hand-off are known.

- The SRAMs have typical timing views only. Paths through a macro are timed
  with the scales of Sankuru-DPD specification, section 10.2, and are
  estimates.
- ASAP7 has no LVS deck and no antenna rules. Sign-off traces the GDS's
  metal and vias to the cells' pins and extracts no device.
- The kit has one set of extraction rules, so the SS and FF parasitics are
  the same extraction (section 7).
- The DRC deck is run on sampled windows of the die, 22 x 15 windows of
  9.72 x 9.50 um, and its draw takes a window about as often as the window
  holds wiring shapes. Every window holds wiring of the block, the windows
  over the SRAMs too, with the power grid and signal wires on M4 to M7
  (run R27). For release 2.0 fifteen draws judged 238 of the 330 windows
  (72.1%), and for release 2.1 thirteen draws judged 231 (70.0%), among
  them all 28 windows that hold a wire of the change. None found a marker
  (runs R21, R23 and R27). The 92 and 99 windows left lie over the SRAMs,
  which a draw seldom takes, and are listed with that reason in
  signoff/drc_unjudged/ of the repository. The draws of releases 1.0 and
  1.1 are mapped in the records of their release runs, R12 and R15.

11  Figures
===========

The figures that the chip top needs are listed below against the
specification's targets, where it sets one. They are those of the sign-off
run R20 of release 2.0. Figures that rest on the typical-only SRAM view are
estimates.

====================================  ==================  ==========================
Figure                                Target              Measured (run R20)
====================================  ==================  ==========================
Outline                               3:2                 213.84 x 142.56 um die,
                                                          207.36 x 138.24 um core
Utilization                           66% at RTL freeze   67.0% at freeze, 70.2%
                                                          placed, decap excluded
Standard cells                        none                48,157 placed, 748 spare
clk_core insertion delay, SS and FF   at most 380 ps      214.6 ps, 127.9 ps
clk_core skew, SS and FF              at most 60 ps       25.3 ps, 22.9 ps
clk_cfg insertion against clk_core    within 30 ps        -5.2 ps, -7.6 ps
Latency, pin to pin                   at most 34 cycles   27 cycles
Throughput                            1474.56 MS/s        1474.56 MS/s
Power at TT                           at most 135 mW      115.6 mW (workload)
                                      (project's goal)
Static IR drop                        at most 21 mV       4.32 mV (0.62%)
Setup slack at SS                     at least 0          +5.5 ps
Hold slack at SS and FF               at least 0          +5.4 ps SS, +9.7 ps FF
DAC window, SS                        ±30 ps at the pins  -16.7 to +4.5 ps
DAC window, FF                        ±30 ps at the pins  -8.6 to +4.2 ps
Lane to lane, SS and FF               at most 120 ps      7.9 ps, 6.1 ps
====================================  ==================  ==========================

The latency is 27 cycles by design (Sankuru-DPD specification, section 5).

12  Release 1.2
===============

12.1  Changes
-------------

Release 1.2 clips each output component symmetrically and raises the version
field of ID from 1 to 2. It is made on the routed release 1.1 layout with
spare cells and metal only, so the ports, pins, outline, clocks, resets, port
budgets, latency (27 cycles) and supply pins are unchanged. The items that the
chip sees change are listed below.

=====================================  ======================  ======================
Item                                   Release 1.1             Release 1.2
=====================================  ======================  ======================
ID at 0x0000                           0x44504416              0x44504426
Output codes of I and Q on dac_data    -32768 to +32767        -32767 to +32767
and in the output capture buffer
Input component of -32768 with the     leaves as -32768        leaves as -32767
pass-through set
Hand-off views                         build/dpd_top/views     build/dpd_top_eco/views
=====================================  ======================  ======================

The figures of sections 5, 6 and 11 are those of release 1.1. The lane table
and the timing of release 1.2 are measured on its own layout and recorded
with its run.

12.2  Views
-----------

Each view belongs to the release of the layout that it was built from. At
commit fb0d21e, make views built those of release 1.1 from the layout that
make built from the release 1.1 RTL, and make eco-views built those of
release 1.2 from the ECO layout under build/dpd_top_eco/views. The chip must
take every view of the block from one release.

The 32 spare cells that the change takes are connected and no longer free.
They stand in nine clusters (c07, c15, c19, c20, c23, c24, c26, c27 and c43),
which keep 76 free cells between them, and the other 35 clusters are whole.
The spare usage table is in the run record of release 1.2.

12.3  Masks
-----------

Every cell of release 1.1, fill and decap included, keeps its master and its
place, and only metal and via layers change. The layers are listed below, as
sign-off's frozen-layout check found them with every layer named (make
eco-masks). A chip built with release 1.1 renews the eleven masks of the
changed layers.

======================  ======================================================
Layers                  Release 1.2 against release 1.1
======================  ======================================================
M1 to M4, V1 to V3      new wires and vias of the 81 rerouted nets
M5, M6, V4, V5          old wires and vias of three rerouted nets removed
V6, M7, V7, M8, V8, M9  unchanged (held in the sign-off configuration)
Base layers             unchanged: no cell added, removed, resized or moved
======================  ======================================================

13  Release 2.0
===============

13.1  Outline and pins
----------------------

Release 2.0 has release 1.2's function on a smaller outline. Its RTL was
frozen at 6,560.9 um² of cells (Sankuru-DPD specification, section 18), so
the core is 207.36 x 138.24 um and the die 213.84 x 142.56 um
(30,485.03 um²), against 220.32 x 146.88 um (32,360.6 um²) before. The
macro rows, pin channels and middle band keep their arrangement, narrowed
by 6.48 um and lowered by 4.32 um. Every port keeps its edge, its layer,
its order and its pitch along the edge, and each edge's group stays centred
on the edge, so every pin moves by half the change of its edge, as below.

=====  ======  =====================================  =========================
Edge   Layer   Ports, first to last                   Centre line, release 2.0
=====  ======  =====================================  =========================
West   M4      in_data[0] at y 63.372 to in_frame     y 71.28 (73.44 before)
               at y 79.212, pitch 0.48 um
East   M4      dac_data[0] at y 59.052 to             y 71.28 (73.44 before)
               dac_frame[3] at y 83.532, lanes 0 to
               3 upward, fwd_clk[0:3] at y 60.972,
               67.692, 74.412, 81.132
North  M5      s_axi_awaddr[15] at x 92.892 to        x 106.92 (110.16 before)
               s_axi_araddr[15] at x 120.972, pitch
               0.24 um
South  M5      scan_in[15] at x 99.228 to             x 106.92 (110.16 before)
               scan_out[15] at x 114.588, pitch
               0.48 um
=====  ======  =====================================  =========================

The positions are the pin centres in um from the die's lower left corner,
read from the release 2.0 DEF. The LEF of make views gives every pin shape.

13.2  What the chip changes against release 1.2
-----------------------------------------------

The ports, clocks, modes, constraints, the port budgets, the latency of 27
cycles, the register map, ID (0x44504426) and every output code are those of
release 1.2, so the radio's timing advance and the software stay as they
are. The chip top changes as below.

=====================================  ======================  ======================
Item                                   Release 1.2             Release 2.0
=====================================  ======================  ======================
Die                                    220.32 x 146.88 um      213.84 x 142.56 um
Pin positions                          centred on the edges    centred on the smaller
                                       of 1.2's die            die (section 13.1)
Scan chains                            15 x 552/554, 94        15 x 558/560, 94
                                       flops                   flops, with 88 spare
                                                               flops
Spare cells                            572 in 44 clusters      748 in 44 clusters,
                                                               two scan flops each
Hand-off views                         from commit fb0d21e     from the release 2.0
                                                               commit
=====================================  ======================  ======================

Scan test patterns must be generated again, since the chains are stitched
after the clock tree in leaf order and hold the spare flops. The figures
that the chip needs are those of section 11.

14  Release 2.1
===============

14.1  Changes
-------------

Release 2.1 adds two clip flags to CAP_STATUS and raises the version field
of ID from 2 to 3 (Sankuru-DPD specification, section 19). It is made on
the routed release 2.0 layout with spare cells, four of its spare flops and
metal only, so the ports, pins, outline, clocks, resets, port budgets,
latency (27 cycles) and supply pins are those of release 2.0. The items
that the chip and its software see change are listed below.

=====================================  ======================  ======================
Item                                   Release 2.0             Release 2.1
=====================================  ======================  ======================
ID at 0x0000                           0x44504426              0x44504436
CAP_STATUS bit 5 (clip_i)              reserved, reads 0       1 when an output sample
                                                               written in the run was
                                                               clipped in I
CAP_STATUS bit 6 (clip_q)              reserved, reads 0       the same for Q
Hand-off views                         build/dpd_top/views     build/dpd_top_eco/views
=====================================  ======================  ======================

Both flags are cleared by an accepted capture start and by a core reset,
and a cfg reset alone leaves them. They cover every sample that the run
wrote, including samples since overwritten in the buffer, so software keeps
a capture whose flags read 0 and treats a 1 as a clip alarm for the run.
When wrapped reads 0, every written sample is still stored and a 1 means
that a stored sample clipped (Sankuru-DPD interface, section 7.4). The flags
are meaningful once capture is STOPPED, since a read during a run returns
the flags of the samples written so far.

14.2  Views and scan
--------------------

make signoff-eco builds release 2.0 from synthesis, makes the change on its
routed layout and builds the views of both modes at SS, TT and FF from the
ECO layout under build/dpd_top_eco/views. The chip must take every view of
the block from one release. The four taken spare flops keep their places in
the scan chains, so the chain table, the chain lengths and the scan ports
are those of release 2.0. Their QN nets now also drive logic, which changes
no scan pattern's shift but changes what the capture cycle of a pattern
loads into the flags and the flops after them, so scan test patterns must
be generated again from the release 2.1 netlist.

14.3  Masks
-----------

Every cell of release 2.0, fill and decap included, keeps its master and its
place, and only metal and via layers change. The layers are listed below, as
sign-off's frozen-layout check found them with every layer named (make
eco-masks). A chip built with release 2.0 renews the eleven masks of the
changed layers.

======================  ======================================================
Layers                  Release 2.1 against release 2.0
======================  ======================================================
M1 to M4, V1 to V3      new wires and vias of the 52 rerouted nets
M5, M6, V4, V5          old wires and vias of seven rerouted nets removed
V6, M7, V7, M8, V8, M9  unchanged (held in the sign-off configuration)
Base layers             unchanged: no cell added, removed, resized or moved
======================  ======================================================

14.4  Spare cells left
----------------------

The change takes 27 spare gates and four spare flops in five clusters. The
cells that stay free in those clusters are listed below, and the other 39
clusters are whole (13 gates, two spare flops and a tie cell each).

=======  ==========  ===========================================================
Cluster  Flops free  Gates free
=======  ==========  ===========================================================
c15      flop_1      invx2, invx4, bufx2, nand2x1_1, nand2x2_0, nand2x2_1,
                     aoi21, aoi22, ao22
c43      flop_1      invx2, invx4, bufx2, nand2x1_1, nand2x2_0, nand2x2_1,
                     aoi21, aoi22, ao22
c38      none        invx4, bufx2, bufx4f, nand2x1_1, nand2x2_0, nand2x2_1, ao22
c19      flop_0,     invx1, invx4, bufx2, bufx4f, nand2x1_1, nand2x2_0,
         flop_1      nand2x2_1, ao22
c20      flop_0,     invx1, invx4, bufx2, bufx4f, nand2x1_0, nand2x1_1,
         flop_1      nand2x2_0, nand2x2_1, aoi21, aoi22
=======  ==========  ===========================================================

The block keeps 84 free spare flops and 589 free spare gates. The spare
usage table, with each cell's function and net, is in the ECO's report
5_1_patch.rpt and in the record of release 2.1.

15  Release 3.0
===============

15.1  Outline and pins
----------------------

Release 3.0 is the 1966.08 MHz speed grade. It has release 2.1's function
with pipeline cuts inside the units (Sankuru-DPD specification, section 20),
and its RTL was frozen at 7,342.2 um² of cells, which takes 66 row steps by
the rule of the specification, section 11.1. Its outline is listed below
beside that of release 2.1. It is the outline of releases 1.0 to 1.2 again.

==============================  ============================  ============================
Item                            Release 2.1                   Release 3.0
==============================  ============================  ============================
Die                             213.84 x 142.56 um,           220.32 x 146.88 um,
                                30,485.0 um²                  32,360.6 um²
Core                            207.36 x 138.24 um            213.84 x 142.56 um
Core lower left corner          x 3.24 um, y 2.16 um          x 3.24 um, y 2.16 um
Row steps of 2.16 um            64                            66
M9 supply straps                19 VDD, 19 VSS                20 VDD, 20 VSS
==============================  ============================  ============================

The macro rows, pin channels and middle band keep their arrangement. Every
port keeps its edge, its layer, its order and its pitch along the edge, and
each edge's group stays centred on the edge, so every pin moves with the
centre of its edge, as below.

=====  ======  =====================================  ==============================
Edge   Layer   Ports, first to last, release 3.0      Centre line, 3.0 (2.1)
=====  ======  =====================================  ==============================
West   M4      in_data[0] at y 65.532 to in_frame     y 73.44 (71.28)
               at y 81.372, pitch 0.48 um
East   M4      dac_data[0] at y 61.212 to             y 73.44 (71.28)
               dac_frame[3] at y 85.692, lanes 0 to
               3 upward, fwd_clk[0:3] at y 63.132,
               69.852, 76.572, 83.292
North  M5      s_axi_awaddr[15] at x 96.108 to        x 110.16 (106.92)
               s_axi_araddr[15] at x 124.188, pitch
               0.24 um
South  M5      scan_in[15] at x 102.492 to            x 110.16 (106.92)
               scan_out[15] at x 117.852, pitch
               0.48 um
=====  ======  =====================================  ==============================

Against release 2.1 the west and east pins move 2.16 um up, the north pins
3.216 um east and the south pins 3.264 um east, since each pin stands on a
track of its layer. The positions are the pin centres in um from the die's
lower left corner, read from the placed DEF of the frozen RTL at commit
fcb5686. The floorplan places them from the die size alone, so the routed
layout keeps them. The LEF of make views gives every pin shape.

15.2  Clocks and resets
-----------------------

The clock pins of release 3.0 must be driven as below. The pin skew of
20 ps between clk_core and clk_cfg and the 50% duty cycle of clk_core are
required as in section 2.

==========  ===========  ==========================================================
Pin         Frequency    Requirement
==========  ===========  ==========================================================
clk_core    1966.08 MHz  from the chip PLL, period 508.626 ps
clk_cfg     983.04 MHz   divided by 2 from the same PLL, rising edges aligned with
                         every other rising edge of clk_core at the pins
both        100 MHz      tester clock on both pins in shift mode, scan_en at 1
==========  ===========  ==========================================================

The DAC samples on the rising edge of fwd_clk, 254.3 ps after the data edge
at a 50% duty cycle. The port budgets of section 4 are absolute and stay as
they are, and the lane window of section 5 is ±30 ps about the falling edge
of each lane clock, as before.

The resets keep their numbers of cycles, 64 of clk_core and 16 of clk_cfg,
which are 32.6 ns and 16.3 ns. A reset sequence made for release 2.1 (at
least 43.4 ns with both clocks running) therefore also serves release 3.0.

The latency stays 27 cycles of clk_core, which is 13.73 ns at 1966.08 MHz
against 18.31 ns at 1474.56 MHz. The radio's timing advance must take the
grade's period.

15.3  What the chip changes against release 2.1
-----------------------------------------------

The items that the chip top and its software see change are listed below.
The ports, pin sides and pin order, the layers, the port budgets, the
register map, every output code and the supply nets stay those of release
2.1.

=====================================  ======================  ========================
Item                                   Release 2.1             Release 3.0
=====================================  ======================  ========================
Die                                    213.84 x 142.56 um      220.32 x 146.88 um
Pin positions                          centred on 2.1's die    centred on 3.0's die
                                                               (section 15.1)
clk_core, clk_cfg                      1474.56, 737.28 MHz     1966.08, 983.04 MHz
Latency in time                        18.31 ns                13.73 ns
Minimum resets                         43.4 ns, 21.7 ns        32.6 ns, 16.3 ns
ID at 0x0000                           0x44504436              0x44504446
OKAY read of a capture window          release 2.1 timing      answered one clk_core
                                                               cycle later
SRAM figure of the IR analysis         4 mW a macro            5.34 mW a macro
Sign-off level                         dpd_top_eco             dpd_top_1966
Hand-off views                         build/dpd_top_eco/      build/dpd_top_1966/
                                       views                   views
=====================================  ======================  ========================

The chip reserves the grade's own outline, and a chip top built for release
2.1 cannot take the block in its slot. A capture read is answered within
the bus bound of 64 clk_cfg cycles in both releases (Sankuru-DPD interface,
section 4.1), so software that waits for the response needs no change. The
scan chains are stitched again on the grade's layout, so scan test patterns
must be generated again from the release 3.0 netlist. The chip must take
every view of the block from one release.

The figures of sections 5, 6 and 11 are those of the 1474.56 MHz grade. The
figures of release 3.0 measured on its own layout follow.

15.4  Figures of release 3.0
----------------------------

The figures below come from the routed layout of run R32b, which the
recorded sign-off R33 judged again and the release run rebuilt to the same
DEF. Each is given beside release 2.1's where both exist.

=======================================  =======================  =======================
Figure                                   Release 2.1 (R23)        Release 3.0 (R32b)
=======================================  =======================  =======================
Lane window, data minus clock, SS        -16.7 to +4.5 ps         -16.5 to +5.0 ps
Lane window, data minus clock, FF        -8.6 to +4.2 ps          -8.6 to +4.4 ps
Lanes against each other, SS / FF        7.9 / 6.1 ps             5.7 / 4.0 ps
clk_core insertion, SS / FF              214.7 / 127.9 ps         245.9 / 149.4 ps
clk_core skew with the SRAM pins, SS/FF  25.3 / 22.9 ps           55.4 / 42.4 ps
Capture macro lead, least, SS / FF       none                     30.0 / 18.2 ps
Power at TT on the workload              115.6 mW                 162.6 mW
Static IR drop, worse rail               0.62%                    0.69% (4.84 mV)
Timing model against flat timing         12.2 ps largest          14.8 ps largest
Hold slack, func FF / shift FF           +9.7 ps / not listed     +1.5 / +1.0 ps
=======================================  =======================  =======================

The skew of the grade includes the capture macros' clock pins, which the
tree places at least 25 ps ahead of their read registers at SS on purpose;
the registers alone spread less. The clock insertion that the chip top
balances against is that of the hand-off views of release 3.0, which are
written one mode and one corner a session as for the earlier releases.

16  Release 3.1
===============

16.1  Outline and pins
----------------------

Release 3.1 is an area revision of the 1966.08 MHz grade with release 3.0's
function. Its RTL was frozen at commit e0b56b3 at 7,000.3 um² of cells
(Sankuru-DPD specification, section 21.2), which takes 65 row steps by the
rule of the specification, section 11.1. Its outline is listed below beside
that of release 3.0.

==============================  ============================  ============================
Item                            Release 3.0                   Release 3.1
==============================  ============================  ============================
Die                             220.32 x 146.88 um,           217.08 x 144.72 um,
                                32,360.6 um²                  31,415.8 um²
Core                            213.84 x 142.56 um            210.60 x 140.40 um
Core lower left corner          x 3.24 um, y 2.16 um          x 3.24 um, y 2.16 um
Row steps of 2.16 um            66                            65
Utilization at freeze           65.5%                         66.4%
M9 supply straps                20 VDD, 20 VSS                19 VDD, 20 VSS
==============================  ============================  ============================

The macro rows, pin channels and middle band keep their arrangement on the
smaller core. Every port keeps its edge, its layer, its order and its pitch
along the edge, and each edge's group stays centred on the edge, so every
pin moves with the centre of its edge, as below.

=====  ======  =====================================  ==============================
Edge   Layer   Ports, first to last, release 3.1      Centre line, 3.1 (3.0)
=====  ======  =====================================  ==============================
West   M4      in_data[0] at y 64.428 to in_frame     y 72.36 (73.44)
               at y 80.268, pitch 0.48 um
East   M4      dac_data[0] at y 60.108 to             y 72.36 (73.44)
               dac_frame[3] at y 84.588, lanes 0 to
               3 upward, fwd_clk[0:3] at y 62.028,
               68.748, 75.468, 82.188
North  M5      s_axi_awaddr[15] at x 94.524 to        x 108.54 (110.16)
               s_axi_araddr[15] at x 122.604, pitch
               0.24 um
South  M5      scan_in[15] at x 100.860 to            x 108.54 (110.16)
               scan_out[15] at x 116.220, pitch
               0.48 um
=====  ======  =====================================  ==============================

Against release 3.0 the west and east pins move 1.104 um down, the north
pins 1.584 um west and the south pins 1.632 um west, since each pin stands
on a track of its layer. The positions are the pin centres in um from the
die's lower left corner, read from the floorplan of the frozen RTL on the
65-step outline (run R38). The floorplan places them from the die size
alone, so the routed layout keeps them, and the routed DEF of run R40 holds
every position of the table, with the layers and pitches above. The LEF of
make views gives every pin shape.

16.2  What the chip changes against release 3.0
-----------------------------------------------

The ports, pin sides and pin order, the layers, the clocks and resets of
section 15.2, the port budgets, the latency of 27 cycles, the register map,
ID (0x44504446), every output code and every bus answer to the clk_core
cycle stay those of release 3.0 (Sankuru-DPD interface, section 1), so the
radio's timing advance and the software stay as they are. The items that
the chip top sees change are listed below.

=====================================  ========================  ========================
Item                                   Release 3.0               Release 3.1
=====================================  ========================  ========================
Die                                    220.32 x 146.88 um        217.08 x 144.72 um
Pin positions                          centred on 3.0's die      centred on 3.1's die
                                                                 (section 16.1)
M9 supply straps                       20 VDD, 20 VSS            19 VDD, 20 VSS
Scan chains                            16 chains stitched on     15 of 534 or 536 flops
                                       3.0's layout, 853 shift   and one of 94, 8,128
                                       cycles (R32b)             flops with 92 spares,
                                                                 792 shift cycles (R40)
Spare cells                            48 clusters with 96       782 in 46 clusters,
                                       spare flops (R36)         with 92 spare flops
                                                                 (R40)
Hand-off views                         from commit 305f324       from commit 9c8a9a8
=====================================  ========================  ========================

The chip reserves release 3.1's own outline, and a chip top built for
release 3.0 cannot take the block in its slot. Scan test patterns must be
generated again from the release 3.1 netlist, and the chip must take every
view of the block from one release. The sign-off level and the folder of
the hand-off views keep their names (dpd_top_1966, build/dpd_top_1966/views).
Release 3.1 carries the project's goals of at most 31,415.82 um² of die and
at most 162.6 mW at TT on the workload, which is release 3.0's figure.

16.3  Figures of release 3.1
----------------------------

The figures below come from the routed layout of the recorded sign-off run
R40. Each is given beside release 3.0's of section 15.4.

=======================================  =======================  =======================
Figure                                   Release 3.0 (R32b)       Release 3.1 (R40)
=======================================  =======================  =======================
Lane window, data minus clock, SS        -16.5 to +5.0 ps         -16.5 to +5.8 ps
Lane window, data minus clock, FF        -8.6 to +4.4 ps          -8.6 to +4.7 ps
Lanes against each other, SS / FF        5.7 / 4.0 ps             4.1 / 1.4 ps
clk_core insertion, SS / FF              245.9 / 149.4 ps         217.7 / 125.5 ps
clk_core skew with the SRAM pins, SS/FF  55.4 / 42.4 ps           39.9 / 27.7 ps
Capture macro lead, least, SS / FF       30.0 / 18.2 ps           25.3 / 14.0 ps
Power at TT on the workload              162.6 mW                 160.9 mW
Static IR drop, worse rail               0.69% (4.84 mV)          0.67% (4.70 mV)
Timing model against flat timing         14.8 ps largest          15.5 ps largest
Setup slack, func SS                     +5.1 ps                  +4.3 ps
Hold slack, func FF / shift FF           +1.5 / +1.0 ps           +8.4 / +9.0 ps
=======================================  =======================  =======================

Every lane pin lies inside its window at SS and FF. Of the 160.9 mW,
101.5 mW are in the SRAMs, 8.6 mW in the clock tree and 2.4 mW leakage,
against the project's goal of 162.6 mW. The other rail reads 0.59%
(4.14 mV) on VDD. The timing model was compared with the flat block at
1,016 figures at SS and FF (section 7.1).

The registers of the in_* ports take their clock 2.0 ps after the mean
arrival of clk_core at SS and 3.8 ps after it at FF, by sign-off's port
skew. The input budgets of section 4 are referenced to that mean. The skew above includes the clock pins of the capture macros and the
coefficient banks, which the tree places 19.2 to 23.2 ps ahead of the flop
mean at SS on purpose (clock report). Sign-off's own skew figure for the
layout is 23.2 ps.
