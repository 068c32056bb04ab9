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
level in the ASAP7 PDK with 58,731 placed standard cells (six FIR taps) and
18 SRAM macros. The outline was fixed at RTL freeze from the measured cell
area. The die is 220.32 x 146.88 um (32,360.6 um²) with a core of
213.84 x 142.56 um. The pins are placed by edge as below.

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

2  Clocks
=========

The clock pins must be driven as below.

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
insertion delays of the block trees are listed in section 8.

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

The resets may be asserted together or alone, in any order and at any time,
and released in any order. At power-up both are held low with both clocks
running for at least 43.4 ns. The CPU may present its first access in the
first clk_cfg cycle after the synchronised resets release, and the bus accepts
no transfer before that. What each reset alone does is given in Sankuru-DPD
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
clock at SS and at FF. Its summary by lane is below, from run R10, with the
earliest data against the latest clock and the latest data against the
earliest clock, and the mean clock arrival at the pin counted from the
clk_core edge at its pin (SS / FF).

====  ==================  ==================  ====================
Lane  SS, data - clock    FF, data - clock    Clock at the pins
====  ==================  ==================  ====================
0     -16.1 to +5.7 ps    -8.2 to +4.6 ps     291.9 / 168.6 ps
1     -15.9 to +5.9 ps    -8.2 to +4.7 ps     292.0 / 168.5 ps
2     -16.4 to +4.5 ps    -8.4 to +4.0 ps     290.2 / 168.1 ps
3     -16.4 to +4.5 ps    -8.5 to +4.1 ps     289.5 / 167.5 ps
====  ==================  ==================  ====================

6  Supply and IR drop
=====================

The supply pins are the vertical M9 straps over the whole core, on the
nets VDD and VSS. M8 carries horizontal straps below them. The chip grid must
connect to every M9 strap of both nets.

The block draws 189 mW at TT on the bench's workload (run R10), about 0.27 A
at 0.7 V. Of this, 146 mW is in the SRAMs, as their timing views give it. Its
static IR drop limit is 3% of 0.7 V, which is 21 mV on each rail. In a
hierarchy the limit is split between the levels, since their drops add.
dpd_top is analysed as one level and takes the whole 21 mV, measured from its
M9 pins down to the cells. The drop in the chip grid up to those pins is not
inside this figure, and the chip budget must hold it separately. The analysis
takes 4 mW for each of the 18 SRAMs. Sign-off read 3.46 mV (0.49%) on VDD
and 3.63 mV (0.52%) on VSS in run R10, with each rail fed at its M9 pins.

7  Hand-off views
=================

The Makefile builds the views below from the routed block.

====================  ============  ============================================================
View                  Corner, mode  Content
====================  ============  ============================================================
GDS                                 merged layout of dpd_top with the SRAM macros
LEF                                 outline, pins on their edges, obstructions on M1 to M9
Liberty               SS, TT, FF    timing abstract of the block for the chip timing, one per corner
Netlist                             routed netlist with scan chains, the macros as instances
SPEF                                extracted parasitics of the routed block
SDC                   func, shift   constraints of the block by mode
====================  ============  ============================================================

The Liberty models are written one corner at a time from constraints without
a driving cell on the clock port. Both keep the chip top from reading hold
better than it is. With several corners loaded, the fast model would take the
slow clock-to-output, and a driving cell on the clock port would be counted
into every arc.

8  Figures
==========

The figures that the chip top needs are listed below against the
specification's targets, where it sets one. Figures that rest on the
typical-only SRAM view are estimates.

====================================  ==================  ========================
Figure                                Target              Measured (run R10)
====================================  ==================  ========================
Outline                               3:2                 220.32 x 146.88 um die,
                                                          213.84 x 142.56 um core
Utilization                           66% at RTL freeze   66.2% at freeze, 70.4%
                                                          placed
Standard cells                        none                58,731 placed
clk_core insertion delay, SS and FF   at most 380 ps      235.7 ps, 138.3 ps
clk_core skew, SS and FF              at most 60 ps       25.4 ps, 19.5 ps
clk_cfg insertion against clk_core    within 30 ps        +6.9 ps, +1.5 ps
Latency, pin to pin                   at most 34 cycles   27 cycles
Throughput                            1474.56 MS/s        1474.56 MS/s
Power at TT                           none                189.0 mW (workload)
Static IR drop                        at most 21 mV       3.63 mV (VSS)
Setup slack at SS                     at least 0          +4.3 ps
Hold slack at SS and FF               at least 0          +5.5 ps
DAC window, SS and FF                 ±30 ps at the pins  -16.4 to +5.9 ps
Lane to lane                          at most 120 ps      3.4 ps
====================================  ==================  ========================

The latency is 27 cycles by design (Sankuru-DPD specification, section 5).
