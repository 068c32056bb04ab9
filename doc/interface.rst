.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and bus behaviour
.. ----------------------------------------------------------------------------

=====================
Sankuru-DPD interface
=====================

1  Design
=========

dpd_top takes one complex sample on in_data in every cycle of clk_core and
sends the predistorted sample on four DAC lanes 27 cycles later. An
AXI4-Lite slave on clk_cfg gives access to the coefficient banks, the swap and
the capture buffers. clk_cfg comes from the same PLL as clk_core at half its
rate, with the rising edges of clk_cfg aligned with every other rising edge
of clk_core. The arithmetic of the datapath is given in Sankuru-DPD
specification, section 4, and the reference model follows it.

The block is built in two speed grades, whose clock rates are listed below.
Times in this document are counted in clock cycles and hold for both grades
unless a release is named.

============  ===========  ===========================  ===========================
Grade         Releases     clk_core                     clk_cfg
============  ===========  ===========================  ===========================
1474.56 MHz   1.0 to 2.1   1474.56 MHz, 678.168 ps      737.28 MHz, 1,356.336 ps
1966.08 MHz   3.0 and 3.1  1966.08 MHz, 508.626 ps      983.04 MHz, 1,017.252 ps
============  ===========  ===========================  ===========================

This document describes release 3.1 of the 1966.08 MHz grade. Release 3.1
recovers area inside the block and is the same as release 3.0 at every port
in every clk_core cycle, ID included. Release 3.0 has the function of
release 2.1 and differs from it at the ports only in the value of ID
(section 5.2) and in the time that a read of a capture buffer takes to be
answered (section 7.3). Release 2.0 differs from release 2.1 only in
CAP_STATUS bits 6:5, which are reserved and read 0 in release 2.0, and in the
value of ID. Release 2.0 has the function of release 1.2. Releases 1.0 and
1.1 also sent the code -32768 on dac_data and stored it in the output capture
buffer (section 3.2).

2  Ports
========

The ports of dpd_top are listed below. Inputs are sampled and outputs
launched on the rising edge of the clock named. dpd_top has one parameter,
FIR_TAPS, whose value is 6.

================  ===  =====  ========  ========================================================
Port              Dir  Width  Clock     Description
================  ===  =====  ========  ========================================================
clk_core          in   1                1966.08 MHz, period 508.626 ps (grades in section 1)
clk_cfg           in   1                983.04 MHz, rising edges on every other clk_core rise
core_rst_n        in   1      async     active low, synchronised in clk_core (2 stages)
cfg_rst_n         in   1      async     active low, synchronised in clk_cfg (2 stages)
in_data           in   32     clk_core  I in 31:16, Q in 15:0, signed Q1.15
in_valid          in   1      clk_core  sample valid, a sample with 0 is passed as zero
in_frame          in   1      clk_core  frame strobe, counted only with in_valid = 1
s_axi_awaddr      in   16     clk_cfg   write byte address, bits 1:0 ignored
s_axi_awvalid     in   1      clk_cfg
s_axi_awready     out  1      clk_cfg
s_axi_wdata       in   32     clk_cfg
s_axi_wstrb       in   4      clk_cfg   must be 4'b1111
s_axi_wvalid      in   1      clk_cfg
s_axi_wready      out  1      clk_cfg
s_axi_bresp       out  2      clk_cfg   OKAY 2'b00, SLVERR 2'b10
s_axi_bvalid      out  1      clk_cfg
s_axi_bready      in   1      clk_cfg
s_axi_araddr      in   16     clk_cfg   read byte address, bits 1:0 ignored
s_axi_arvalid     in   1      clk_cfg
s_axi_arready     out  1      clk_cfg
s_axi_rdata       out  32     clk_cfg   0 with SLVERR
s_axi_rresp       out  2      clk_cfg   OKAY 2'b00, SLVERR 2'b10
s_axi_rvalid      out  1      clk_cfg
s_axi_rready      in   1      clk_cfg
dac_data          out  32     fwd_clk   lane k in 8k+7:8k, {I, Q} of the output sample
dac_frame         out  4      fwd_clk   frame bit of the output sample, equal on all lanes
fwd_clk           out  4                clk_core inverted, one per lane
scan_en           in   1                0 in func mode, test enable of the clock gates
scan_in           in   16     scan_clk  scan chain inputs, not read in func mode
scan_out          out  16     scan_clk  chain end ANDed with scan_en, so 0 in func mode
================  ===  =====  ========  ========================================================

The AXI4-Lite slave has no AWPROT or ARPROT ports. In the RTL scan_in is not
read and scan_out is driven 0, and the scan chains are stitched by the flow.

3  Sample interface
===================

3.1  Input
----------

A sample is taken from in_data at every rising edge of clk_core. When
in_valid is 0 the sample is passed as I = Q = 0, and the frame bit of a sample
is in_frame AND in_valid. The datapath never stalls, so every clk_core cycle
carries one sample, and sample indices in this document count cycles.

3.2  Output and lanes
---------------------

dac_data carries {r_I, r_Q}, the rounded output of the sample, and dac_frame
carries its frame bit on all four lanes. Each of r_I and r_Q is a signed code
from -32767 to +32767, clipped symmetrically. Where the arithmetic gives
-32768 (0x8000), by saturation or exactly, -32767 (0x8001) is sent, for I and
Q independently. Release 1.1 sent -32768 in these cases and had a range of
-32768 to +32767. The lanes are split as below.

====  ================  ==========  ============
Lane  dac_data bits     Carries     Clock
====  ================  ==========  ============
0     7:0               Q[7:0]      fwd_clk[0]
1     15:8              Q[15:8]     fwd_clk[1]
2     23:16             I[7:0]      fwd_clk[2]
3     31:24             I[15:8]     fwd_clk[3]
====  ================  ==========  ============

The lane registers are clocked by clk_core, and fwd_clk[k] is the lane clock
inverted. The outputs switch after the rising edge of clk_core, which is the
falling edge of fwd_clk, and the DAC samples them on the rising edge of
fwd_clk.

3.3  Latency
------------

A sample captured at in_data by rising edge n of clk_core is launched on
dac_data and dac_frame by edge n + 26, so the latency is 27 cycles for every
sample. The testbench reports it as FIGURE latency_cycles, the index of the
edge after which the sample appears on dac_data, less the index of the edge
that captured it, plus 1.

After a core reset the active coefficients are the pass-through set, with
which dac_data equals the gated input sample, except that an input component
of -32768 leaves as -32767. Until the first swap the output is therefore the
input delayed by 27 cycles, with that one exception. In release 1.1 the
output equalled the input bit for bit.

4  Bus interface
================

4.1  AXI behaviour
------------------

The slave serves one transfer at a time, in the order in which it accepts
them. A transfer is open from the acceptance of its first channel until its
response has been taken (BVALID with BREADY, or RVALID with RREADY). The rules
below apply.

- AW and W are accepted in either order or together. AWREADY and WREADY are
  asserted independently, and the write is complete when both have been
  taken. While a write is half accepted, only its missing channel is accepted.
- AWREADY, WREADY and ARREADY are low while the synchronised reset of
  clk_cfg is high, and from the first clk_cfg edge after the synchronised
  reset of clk_core reaches the slave until both resets release. The slave
  reads the clk_core reset directly because the clocks are synchronous. They
  are also low while a transfer is open, apart from the missing channel of a
  half-accepted write.
- When the slave chooses its next transfer, a complete write (AWVALID and
  WVALID) goes ahead of a read (ARVALID). A read already chosen, shown by
  ARREADY high, is accepted first. When only one channel of a write is
  presented together with a read, the order is free.
  The order taken is visible on the ready signals, and the second transfer is
  accepted only after the response of the first has been taken.
- BVALID and RVALID are held, with BRESP, RRESP and RDATA stable, until BREADY
  or RREADY is seen. The number of cycles from acceptance to response is not
  fixed, but a response must come within 64 clk_cfg cycles of the acceptance
  of the last channel, and a testbench can treat a longer wait as a hang.
- BRESP, RRESP and RDATA hold known values from reset on and are meaningful
  only while their valid is high.

4.2  Crossing to clk_core
-------------------------

The clk_cfg side (dpd_axi) passes each accepted transfer to the clk_core side
(dpd_ctrl) as a four-phase handshake. No single-cycle pulse crosses between the
clocks, and each crossing signal is a level. The phases are listed below.

=====  ==========  ================================================================
Phase  Side        Action
=====  ==========  ================================================================
1      clk_cfg     raises req, with write, address, wdata and strobe_ok held stable
2      clk_core    decides the request, raises ack with rdata and error held stable
3      clk_cfg     takes the answer, drops req, then gives the response on B or R
4      clk_core    drops ack when it sees req low
=====  ==========  ================================================================

strobe_ok is 1 when s_axi_wstrb is 4'b1111. The slave starts a new transfer
only when req and ack are both low. A request is decided in the clk_core cycle
in which dpd_ctrl takes it. It is judged by the state held in that cycle, and
its effect shows from the next cycle. Capture requests are decided one cycle
later, as section 7.3 gives to the edge. The one exception is a frame strobe
taken in the same cycle as a cancel, which is applied first (section 6).

During a core reset the clk_core side answers by following the request in
each cycle, with error = 1 and rdata = 0. During a cfg reset req is 0, and the
clk_core side completes any operation already started and then drops ack.
Because each event is a level of this handshake, a reset of one side alone
cannot create a request or an answer.

4.3  Responses
--------------

The slave answers SLVERR in the cases below and OKAY otherwise. A read
answered with SLVERR returns rdata 0, and a write answered with SLVERR has no
effect, except for the core reset case of section 8.3.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Effect
   * - Address not in the map of section 5.1
     - none
   * - Write to ID, COEF_STATUS, CAP_STATUS or a capture window
     - none
   * - Read of COEF_SWAP, COEF_CANCEL, CAP_CTRL or the COEF window
     - rdata 0
   * - Write with s_axi_wstrb other than 4'b1111, at any address
     - nothing written, holding register unchanged
   * - COEF_SWAP while the swap state is ARMED or RELOAD
     - none
   * - COEF_CANCEL while the swap state is IDLE or RELOAD, or in the cycle in
       which a strobe is taken
     - none
   * - COEF window write while the swap state is ARMED or RELOAD
     - nothing written, holding register unchanged
   * - CAP_CTRL with start and stop set
     - none, arm also ignored
   * - CAP_CTRL start while capture is RUNNING or DRAINING
     - none
   * - Capture window read while capture is RUNNING or DRAINING
     - rdata 0
   * - Transfer answered during a core reset
     - see section 8.3

5  Registers
============

5.1  Address map
----------------

The registers and windows are listed below. The address is a 16-bit byte
address with 32-bit data, and bits 1:0 are ignored. ID is a constant, and the
other registers are held in clk_core.

=============  ===========  ======  ==================================================
Address        Name         Access  Content
=============  ===========  ======  ==================================================
0x0000         ID           RO      identification
0x0004         COEF_STATUS  RO      active bank, swap pending, reloading, active set
0x0008         COEF_SWAP    WO      swap request with set index
0x000C         COEF_CANCEL  WO      cancel of an armed swap
0x0010         CAP_CTRL     WO      capture start, stop and arm
0x0014         CAP_POST     RW      post-trigger count
0x0018         CAP_STATUS   RO      capture state, flags and position
0x1000-0x17FF  COEF         WO      idle bank, 0x1000 + set x 64 + word x 8 + half x 4
0x4000-0x7FFC  CAP_IN       RO      input capture, 0x4000 + 4p
0x8000-0xBFFC  CAP_OUT      RO      output capture, 0x8000 + 4p
=============  ===========  ======  ==================================================

Every other address (0x001C to 0x0FFF, 0x1800 to 0x3FFF and 0xC000 to
0xFFFF) gives SLVERR. Reserved bits read 0 and are ignored on write.

5.2  Register fields
--------------------

The fields of each register are listed below. Reset values are those after a
core reset, and a cfg reset alone changes none of them.

============  ======  ==========  =========  ================================================
Register      Bits    Field       Reset      Description
============  ======  ==========  =========  ================================================
ID            31:8    code        0x445044   constant, ASCII "DPD"
ID            7:4     version     4          release, see the table below
ID            3:0     taps        6          FIR_TAPS
COEF_STATUS   0       bank        0          active bank
COEF_STATUS   1       pending     0          swap state ARMED or RELOAD
COEF_STATUS   2       reloading   0          swap state RELOAD
COEF_STATUS   12:8    set         0          active set index
COEF_SWAP     4:0     set                    set index s of the swap request
COEF_CANCEL                                  data ignored
CAP_CTRL      0       start                  start a capture
CAP_CTRL      1       stop                   stop a capture
CAP_CTRL      2       arm                    arm the frame trigger
CAP_POST      11:0    count       0          samples captured after the trigger sample
CAP_STATUS    1:0     state       0          0 STOPPED, 1 RUNNING, 2 DRAINING
CAP_STATUS    2       armed       0          frame trigger armed
CAP_STATUS    3       triggered   0          a trigger was taken in this run
CAP_STATUS    4       wrapped     0          the position has passed 4095 in this run
CAP_STATUS    5       clip_i      0          an output sample written in this run clipped
                                             in I (from release 2.1)
CAP_STATUS    6       clip_q      0          an output sample written in this run clipped
                                             in Q (from release 2.1)
CAP_STATUS    27:16   position    0          next position p to write
============  ======  ==========  =========  ================================================

ID reads as below in each release. The block is built with FIR_TAPS = 6.

===========  =======  ====  ==========
Release      Version  Taps  ID
===========  =======  ====  ==========
1.0 and 1.1  1        6     0x44504416
1.2 and 2.0  2        6     0x44504426
2.1          3        6     0x44504436
3.0 and 3.1  4        6     0x44504446
===========  =======  ====  ==========

clip_i and clip_q are fields of release 2.1 and later, whose meaning is
given in section 7.4. In release 2.0 and earlier, bits 6:5 of CAP_STATUS are
reserved and read 0.

COEF_STATUS and CAP_STATUS return the state held in the cycle in which the
read is decided. A write to CAP_CTRL with none of bits 2:0 set is answered
OKAY and has no effect.

5.3  Coefficient window
-----------------------

The window writes the idle bank. Address bits 10:6 give the set (0 to 31),
bits 5:3 the word (0 to 7) and bit 2 the half. A 64-bit word is written as two
32-bit halves. A write to the low half (offset 0) is kept in a holding
register and writes nothing to the bank. A write to the upper half (offset 4)
writes {upper half, held low half} to the idle bank at the set and word of its
own address. The holding register has no address, so the upper half combines
with the last low half written, whatever its word. A low half replaces the
held value, and an upper-half write leaves it in place. The holding register is
0 after a core reset.

The fields of a set stand in its words as below. Each field is 18-bit signed,
slot 0 in bits 17:0, slot 1 in bits 35:18 and slot 2 in bits 53:36, and bits
63:54 are stored and ignored.

====  ==========  ==========  ==========
Word  Slot 0      Slot 1      Slot 2
====  ==========  ==========  ==========
0     a0          a1          a2
1     a3          p0          p1
2     p2          hI_0        hQ_0
3     hI_1        hQ_1        hI_2
4     hQ_2        hI_3        hQ_3
5     hI_4        hQ_4        hI_5
6     hQ_5        unused      unused
7     spare       spare       spare
====  ==========  ==========  ==========

Word 7 is stored and not read, and taps at or above FIR_TAPS are ignored. The
halves carry the slots as below.

======  ===========  ==========================================
Half    Offset       Bits of the half
======  ===========  ==========================================
Low     0            17:0 slot 0, 31:18 slot 1 bits 13:0
Upper   4            3:0 slot 1 bits 17:14, 21:4 slot 2, 31:22 ignored
======  ===========  ==========================================

The banks cannot be read back, and their contents are not reset. A set must
therefore be written before a swap selects it, or its coefficients are
unknown.

5.4  Capture windows
--------------------

A read of 0x4000 + 4p returns the input sample at ring position p, and a read
of 0x8000 + 4p the output sample at the same position, both as {I, Q} with I
in bits 31:16. The output sample is the value sent on dac_data, so neither of
its components is ever -32768 (section 3.2). p runs from 0 to 4095. With P
the position field of CAP_STATUS, the positions 0 to P - 1 hold the last run
when wrapped is 0. When wrapped is 1 all 4096 positions hold it, and the
oldest sample is at P.

6  Coefficient swap
===================

The swap states are IDLE, ARMED and RELOAD, and the mechanism is described in
Sankuru-DPD specification, section 6.3. The outcome of each request in each
state is listed below.

=======================  ========================  ========================  ===============
Request                  IDLE                      ARMED                     RELOAD
=======================  ========================  ========================  ===============
COEF_SWAP with set s     OKAY, to ARMED with s     SLVERR                    SLVERR
COEF_CANCEL              SLVERR                    OKAY, to IDLE             SLVERR
COEF window, low half    OKAY, value held          SLVERR                    SLVERR
COEF window, upper half  OKAY, word written        SLVERR                    SLVERR
Frame strobe             ignored for swapping      taken, to RELOAD          ignored
Marker leaves the FIR                                                        to IDLE
=======================  ========================  ========================  ===============

When a strobe is taken, the idle bank becomes active, the active set index
becomes s and set s is loaded from the newly active bank. If the strobe sample
is sample n0, the output of sample n0 + 16 is the first formed with the new
set, and every earlier output with the old one. The state stays RELOAD until
that sample has left the FIR, about 40 clk_core cycles after the strobe, so a
testbench should wait for pending to read 0 rather than count cycles. The
bank that was active becomes idle and keeps its contents.

A strobe captured at the pins before the swap write is accepted is not taken,
and the first strobe captured after BVALID rises is taken unless an earlier
one was. For strobes between the two, a testbench finds n0 from the first
output formed with the new set.

7  Capture
==========

7.1  Control
------------

The capture states are STOPPED, RUNNING and DRAINING, and the mechanism is
described in Sankuru-DPD specification, section 7. The outcome of each request
in each state is listed below.

=========================  ==========================  =======================  ================
Request                    STOPPED                     RUNNING                  DRAINING
=========================  ==========================  =======================  ================
CAP_CTRL start             OKAY, to RUNNING at 0       SLVERR                   SLVERR
CAP_CTRL stop              OKAY, no effect             OKAY, stop at pair end   OKAY, no effect
CAP_CTRL arm               OKAY, armed                 OKAY, armed              OKAY, armed
CAP_CTRL start and stop    SLVERR                      SLVERR                   SLVERR
CAP_POST write or read     OKAY                        OKAY                     OKAY
CAP_IN or CAP_OUT read     OKAY, stored sample         SLVERR, rdata 0          SLVERR, rdata 0
=========================  ==========================  =======================  ================

A start sets position 0 and clears wrapped, triggered and the clip flags of
section 7.4. From the next cycle, each sample at the input stage output is
written at the position, and the position advances modulo 4096. wrapped is
set when it passes 4095. The output of the same sample is written at the
same position of the output buffer when the sample reaches the output
rounding stage. A start and an arm in one write start the capture and then
arm the trigger, so the first sample captured can trigger. Section 7.3 gives
the sample that a start writes at position 0.

7.2  Stop and trigger
---------------------

A stop decided while the sample at position p is being written ends the input
side with the sample at the odd position of that pair, p OR 1. Capture is then
DRAINING until the output side has written that sample, and STOPPED from the
next clk_core edge, at the cycles given in section 7.3. The position then
reads (p OR 1) + 1 modulo 4096, which is even.

ARM sets armed in any state. While capture is RUNNING and armed, the first
sample with frame = 1 at the input stage output is the trigger. It sets
triggered and clears armed, and its position pt is written like any other
sample. Capture goes on for CAP_POST more samples, taking the value of
CAP_POST in the cycle of the trigger, and ends at the end of that pair. The
last input sample written is therefore at (pt + CAP_POST) OR 1, modulo 4096.
With CAP_POST = 4095 and an odd pt this position is pt itself, so the trigger
sample is overwritten by the last sample of the run.

A trigger is taken only once in a run and not after a stop has been decided.
A stop decided during the post-trigger count ends the run at the end of the
current pair, as above. An arm written after the trigger sets armed, which
then stays set for the next run.

7.3  Timing
-----------

The capture requests and the drain take fixed numbers of clk_core cycles, so
the state that the bus sees can be predicted to the cycle. Times are given
below as rising edges of clk_core. Edge a is the edge at which a transfer is
accepted, which is the AR handshake of a read and the later of the AW and W
handshakes of a write. Edge a is a clk_cfg edge, so a + 2, a + 4 and so on
are clk_cfg edges too, and a + 1, a + 3 and so on fall between them. Sample n
is the sample captured at in_data by edge n (section 3.3).

The capture requests are served at the edges listed below.

======================  ===============================================================
Request accepted at a   Service
======================  ===============================================================
CAP_STATUS read         returns the fields held after edge a + 1
CAP_IN or CAP_OUT read  OKAY if the state held after edge a + 2 is STOPPED, else SLVERR
CAP_CTRL write          judged by the state held after edge a + 2, effect at edge a + 3
CAP_POST write          value held from edge a + 3
CAP_POST read           returns the value held after edge a + 1
======================  ===============================================================

A capture window read that is answered OKAY takes one clk_core cycle more to
answer in release 3.0 than in release 2.1, because the word passes one more
register stage on its way from the macro (Sankuru-DPD specification, section
5.1). At the bus its response comes at most one clk_cfg cycle later, well
within the bound of section 4.1. The edges given in this section, a read
answered SLVERR and every other transfer keep the timing of release 2.1.

Release 3.1 answers every capture window read in the same clk_core cycle as
release 3.0. Inside the block the word reaches one read register over a
two-cycle path from the macro, in place of release 3.0's three register
stages, and the response still waits for the same valid chain (Sankuru-DPD
specification, section 21.1).

A start accepted at edge a writes sample a + 3 at position 0, and the position
held after edge t is then t - (a + 3) modulo 4096 while capture is RUNNING.
Edge a + 3 falls between two clk_cfg edges, so a sample captured between two
clk_cfg edges is written at an even position and a sample captured at a
clk_cfg edge at an odd one.

A stop is decided on sample s, the sample that is written in the cycle of the
decision, and capture is DRAINING from edge s + 1. The last input sample m is
s when s is captured at a clk_cfg edge, and s + 1 otherwise, so edge m is
always a clk_cfg edge. The output buffer takes the word of sample m at edge
m + 28, and capture is STOPPED from edge m + 29. The two sources of a stop
give s and m as below, where N is the value of CAP_POST taken at the trigger.

============================  ========  ===================================================
Stop                          s         m
============================  ========  ===================================================
CAP_CTRL stop accepted at a   a + 2     a + 2
Trigger on sample n           n + N     n + N if edge n + N is a clk_cfg edge, else n + N + 1
============================  ========  ===================================================

At the bus these times give the rules below. Every transfer is accepted at a
clk_cfg edge, and m + 26 and m + 28 are consecutive clk_cfg edges, so no
access falls between the two cases of the first rule.

- A CAP_STATUS read, a CAP_IN or CAP_OUT read or a CAP_CTRL start accepted at
  edge m + 28 or later sees STOPPED. One accepted at edge s or later and at
  edge m + 26 or earlier sees DRAINING, so the reads of the capture windows
  and the start get SLVERR.
- After a CAP_CTRL stop accepted at edge a, the first access that sees
  STOPPED is one accepted at edge a + 30, 15 clk_cfg cycles after the stop.
  Every access accepted 14 clk_cfg cycles after the stop or earlier sees
  DRAINING.
- After a trigger on sample n, a CAP_STATUS read accepted before edge n + N
  sees RUNNING.

7.4  Clip flags
---------------

clip_i is set when an output sample that the current run writes to the
output buffer was clipped in I, and clip_q when one was clipped in Q. A
component is clipped when its rounded value lay outside [-32767, +32767],
either saturated or exactly -32768, so that the clip of Sankuru-DPD
specification, section 4.10 changed it. An output of +32767 or -32767 that
was not saturated is not a clip. The samples that count are exactly those
that the run writes to the output buffer, from the sample at position 0 to
sample m, including the sample that completes the pair after a stop, and no
sample before or after them.

The flag of sample n is set at edge n + 26, so a CAP_STATUS read accepted at
edge n + 25 or later shows it. Both flags are cleared at the edge at which a
start takes effect (edge a + 3 for a start accepted at edge a) and by a core
reset. A cfg reset alone leaves them, and they keep their value in STOPPED
until the next start. The last flag of a run is set at edge m + 26 and
capture is STOPPED from edge m + 29, so a read that sees STOPPED returns the
final flags of the run.

The flags cover every sample written in the run, not only the 4,096 that the
buffer still holds. A 0 therefore means that no stored sample was clipped,
and a 1 is a clip alarm for the run. When wrapped is 0 every written sample
is still stored, and a 1 then means that a stored sample was clipped. A run
armed for the frame trigger can wrap many times before it stops, so with
wrapped at 1 the clipped sample may have been overwritten.

8  Resets
=========

8.1  Effects
------------

The minimum lengths and what each reset alone does are given in Sankuru-DPD
specification, section 8. At the ports a core reset gives the register reset
values of section 5.2, the pass-through set with bank 0 active, and zeros
through the datapath. A cfg reset alone returns the AXI slave to idle and
changes nothing in clk_core, so a swap in progress, the bank pointer and a
running capture go on. The resets may be asserted together, in any order and
at any time, and both clocks must run while either reset is low.

8.2  During and after a reset
-----------------------------

The ports behave as below while a reset is low and after it ends.

- The cfg reset reaches the slave two clk_cfg edges after cfg_rst_n falls
  and leaves it two clk_cfg edges after the pin rises. While it is high,
  AWREADY, WREADY, ARREADY, BVALID and RVALID are low.
- The core reset reaches the slave two clk_core edges after core_rst_n falls
  and the clk_core logic three edges later. AWREADY, WREADY and ARREADY are
  low from the next clk_cfg edge on, so acceptance stops before the logic
  behind it enters reset. A channel accepted at that edge is answered with
  SLVERR or normally, as in section 8.3. Both copies release together.
- During a core reset the input stage passes zeros, so dac_data and
  dac_frame are 0 within 34 clk_core cycles after core_rst_n falls. After a
  core reset of the minimum length no output is unknown, the data included.
- Samples presented up to two clk_core edges after core_rst_n rises may still
  be taken as zero, because the release passes two synchroniser stages.
- An access may be presented in the first clk_cfg cycle after the
  synchronised resets release, or earlier and held. The slave accepts it
  within four rising edges of clk_cfg after the later of the two pin releases.
  After a core reset it sees the reset values, and after a cfg reset alone it
  sees the clk_core state as it was before.
- fwd_clk runs whenever clk_core runs, in reset as well.

8.3  Reset in mid-transfer
--------------------------

A reset that falls inside an open transfer ends it as below.

- Core reset. The open transfer is answered with SLVERR and rdata 0 if the
  clk_core side had not answered it before its synchronised reset rose, and
  with its normal response otherwise. The response can come while the core
  reset is still low. A coefficient write answered SLVERR in this way may have
  reached the bank before the reset, and the bank keeps it. No new transfer is
  accepted until the reset ends. A write with only one channel accepted takes
  the other after the reset ends and is then served normally.
- Cfg reset. The transfer is abandoned and no response is given. A request
  that had reached clk_core is completed there, so a write may or may not have
  taken effect, and a testbench must read back to find out. Where no register
  shows the effect (a coefficient word), the write is repeated, low half
  first. The slave starts again only when req and ack are both low.
- Both resets. The transfer is abandoned as for a cfg reset, and clk_core
  takes its reset values.

9  Requests that meet
=====================

Requests that can meet on one address or resource have the outcomes below.
Requests from the bus are served one at a time, so two of them never meet in
one cycle, and their order is the order of acceptance. A request from the bus
can meet an event of the datapath (a frame strobe, the marker leaving the FIR,
a trigger or the end of the drain) in one clk_core cycle. Outside the capture
unit, the cycle in which a request is decided is not visible at the pins, so a
testbench checks that the response and the effect agree, using the status
registers or the data. For capture requests section 7.3 gives that cycle
exactly.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Coefficient write and swap
     - Bus order. A write served before the swap writes the idle bank, which
       the swap then makes active. A write served after it gets SLVERR until
       pending reads 0.
   * - Coefficient write and cancel
     - Bus order. After an OKAY cancel, writes go to the same idle bank as
       before the swap request.
   * - Coefficient write and strobe
     - Order free. In IDLE the strobe is ignored for swapping and the write
       is done. In ARMED and RELOAD the write gets SLVERR whether or not the
       strobe has been taken.
   * - Coefficient write and the end of the reload
     - A write decided in the cycle in which the marker leaves the FIR sees
       RELOAD and gets SLVERR.
   * - Swap and strobe
     - A strobe in the cycle in which the swap is decided is not taken. The
       first strobe in a later cycle is taken.
   * - Cancel and strobe
     - In one cycle the strobe wins, the swap goes on and the cancel gets
       SLVERR. A strobe after an OKAY cancel is not taken.
   * - Two swaps
     - Bus order. The second gets SLVERR until pending reads 0.
   * - Low and upper halves
     - Bus order. The upper half combines with the low half written last
       before it.
   * - Capture read and stop
     - Bus order. A read served after the stop gets SLVERR with rdata 0 until
       CAP_STATUS shows STOPPED.
   * - Capture read and the drain
     - A read decided in DRAINING, its last cycle included, gets SLVERR, so
       no read meets a write on a macro.
   * - Capture read and restart
     - Bus order. Reads before the start return the stored samples, and reads
       after it get SLVERR.
   * - Capture read and trigger
     - The trigger leads to DRAINING as a stop does, and reads get SLVERR
       until CAP_STATUS shows STOPPED.
   * - Stop and trigger
     - The earlier of the two ends closes the run, at the end of its pair.
   * - Arm and frame sample
     - A frame sample in the cycle in which the arm is decided triggers only
       if armed was already set, and armed is then set again for the next
       run.
   * - CAP_POST write and trigger
     - The value held in the cycle of the trigger is used.
   * - Status read and state change
     - The read returns the state held in its decision cycle.
   * - CAP_STATUS read and a clip flag being set
     - A read decided in the cycle that ends at the setting edge returns the
       old value, and a later read the new one.
   * - Start and a clip flag being set
     - They cannot meet, because a start is accepted only in STOPPED, when no
       written sample is left in the pipeline. At one edge the clear would
       win.
   * - Read and write together
     - When the slave chooses its next transfer, a complete write goes ahead
       of a read. A read already chosen, shown by ARREADY high, is accepted
       first. A read presented with one channel of a write may go either
       way, as the ready signals show.
   * - Access after a reset
     - Accepted after the synchronised resets release, as in section 8.2.
   * - Reset in mid-transfer
     - As in section 8.3.

Both clk_core phases relative to clk_cfg must be covered for each request that
meets a datapath event, because a request can be decided on either of the two
clk_core edges in a clk_cfg cycle.

10  SRAM clocks
===============

Each SRAM macro is clocked through its own clock gate, enabled by the
macro's registered chip enable (Sankuru-DPD specification, section 10.1).
With scan_en at 0, a macro receives a rising edge of clk_core only for the
accesses below, and its ce_in is 1 at each of these edges.

==================================  ======================  ==================================
Access                              Macro                   Clock edges
==================================  ======================  ==================================
Capture write, while recording      capture macro of the    one for each pair of samples,
                                    pair's position         at the pair's odd position
CAP_IN or CAP_OUT read, STOPPED     capture macro of p      one for each read
COEF upper-half write, IDLE         idle bank               one for each write
Reload after a strobe is taken      newly active bank       seven, for words 0 to 6
==================================  ======================  ==================================

Apart from the core reset case of section 8.3, a transfer answered with
SLVERR reaches no macro and clocks none. Between accesses the rd_out of a
macro holds the word of its last access and is not evaluated again, where in
release 1.0 every edge with ce_in at 0 made the macro model drive it
unknown. A reload takes rd_out in the cycle after each read, and so did a
capture read up to release 3.0, so nothing seen at the ports differs from
release 1.0. In release 3.1 a capture read takes rd_out at the second edge
after the macro's read edge. This rests on the held word, since a capture
buffer is read only while capture is STOPPED and no capture macro is
clocked between the access and that edge. Capture reads return the stored samples
with the timing of section 7.3, a swap takes effect on the sample given in
section 6, and coefficient writes are answered as in section 6. With scan_en
at 1 every macro is clocked in every cycle.
