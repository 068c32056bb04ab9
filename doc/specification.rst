.. ----------------------------------------------------------------------------
.. specification.rst : block specification, floorplan and clocking
.. ----------------------------------------------------------------------------

=========================
Sankuru-DPD specification
=========================

1  Design
=========

Sankuru-DPD is the digital predistortion datapath of one transmit chain in a
sixteen-transmitter 5G radio unit, which carries one copy per antenna path.
It takes one complex sample (16-bit I and Q) in every cycle of clk_core
from the crest-factor-reduction block on the west edge, applies a Hammerstein
model and drives four DAC lanes with forwarded clocks on the east edge. The
model is a static nonlinearity, whose gain and phase are polynomials in
\|x\|², followed by a complex FIR memory filter. The CPU computes the
coefficients, writes them over an AXI4-Lite slave on the north edge and reads
two capture buffers through the same slave. Adaptation is not part of the
block.

One sample enters and one leaves in every cycle without stalls. The block
is built in two speed grades, listed below. Each is one level in the ASAP7
PDK with 18 SRAM macros and six FIR taps. Because there is a single level, no
budget is split between levels and flat timing is the block timing.

===========  ===========  ============  ==============  ================================
Grade        Releases     Level         Samples         Standard cells
===========  ===========  ============  ==============  ================================
1474.56 MHz  1.0 to 2.1   dpd_top       1474.56 MS/s,   about 48,000 placed (release
                                        3 x 491.52      2.0)
1966.08 MHz  3.0 and 3.1  dpd_top_1966  1966.08 MS/s,   41,416 synthesized at the freeze
                                        4 x 491.52      of release 3.1
===========  ===========  ============  ==============  ================================

The fronthaul rate is 491.52 MS/s. Both grades have the same top module,
ports, pin sides, modes, register map and latency of 27 cycles. The
1966.08 MHz grade moves register boundaries inside the units (section 5.1)
and takes a larger outline (section 11.1).

The ports, registers and bus behaviour are given in Sankuru-DPD interface.
What the chip top must provide and check is given in Sankuru-DPD integration
notes. This document describes release 3.1, which has the function and
bus timing of release 3.0 with less area, on an outline one row step
smaller (section 21). Release 3.0 has the function of release 2.1 at
1966.08 MHz (section 20). Section 17 lists what each release changed, and
sections 18 and 19 describe releases 2.0 and 2.1.

2  Units
========

The units are listed below in data-flow order. The stage counts are register
stages and make up the latency of section 5.

==================  ===========================  ============================================  ======  ===========
Unit                Module                       Function                                      Stages  Multipliers
==================  ===========================  ============================================  ======  ===========
Input register      dpd_input                    registers the west pins, gates with in_valid  1       0
Magnitude squared   dpd_magsq                    I² + Q², saturated to 18 bits                 3       2 squarers
Horner evaluator    dpd_horner, dpd_mac          gain (3 multiply-adds), phase (2)             9       5
Sine and cosine     dpd_sincos, dpd_sine_rom     quarter-wave table, beside the Horner steps   3 of 9  0
Phase rotator       dpd_rotator                  gain times sample, then rotation              6       6
FIR                 dpd_fir                      FIR_TAPS complex taps, adder tree             6       3 x FIR_TAPS
Output rounding     dpd_round                    rounding, saturation and symmetric clip       1       0
DAC lanes           dpd_dac_lane (4)             lane registers and forwarded clock            1       0
Coefficient banks   dpd_coef                     two banks, swap and reload                            0
Capture             dpd_capture                  input and output buffers                              0
Register decode     dpd_ctrl                     clk_core end of the bus crossing                      0
AXI slave           dpd_axi                      AXI4-Lite slave on clk_cfg                            0
==================  ===========================  ============================================  ======  ===========

SRAMs, clock gates and reset synchronisers stand behind the wrappers
dpd_sram, dpd_clock_gate and dpd_reset_sync. dpd_top instantiates the units
and two reset synchronisers.

FIR_TAPS is the sizing parameter (2 to 6). Its value is 6, and it is not
overridden at instantiation. The first estimate, as placed, was 37,500 cells
for the fixed units and 9,300 for each tap, so five taps would give 84,000
and two taps about a third less. The first synthesis gave 42,123 cells at
five taps, and each tap adds about 3,400 synthesized cells, so no value in
the range comes near 84,000 placed cells. Six taps come nearest, and the
value was set to 6 for that reason. The estimate of 84,000 is kept here as
the history of FIR_TAPS only, and the cells as built are given in
section 11.1.

No stage holds a whole multiplier or more than one carry-propagate add.
Products stay in carry-save form across stage boundaries. In a multiply-add
the first stage reduces the partial products to carry-save rows, the second
compresses them with the addend and the rounding constant to two rows, and the
third does the carry-propagate add and the output mode (full range, saturation
or wrap). The squarers and the FIR adder tree follow the same rule. Section
5.1 gives the rows at each stage boundary.

3  Clocks and modes
===================

The block has two modes, func and shift, and the clocks below. It has no
clock mux and no functional clock that is asynchronous to another. The
periods are those of releases 3.0 and 3.1, the 1966.08 MHz grade.

==========  ==========================  ============  =====  =================================================
Clock       Source                      Period        Mode   Relation
==========  ==========================  ============  =====  =================================================
clk_core    port clk_core               508.626 ps    func   main clock, 1966.08 MHz
clk_cfg     port clk_cfg                1,017.252 ps  func   same PLL, divided by 2, timed both ways
fwd_clk_k   port fwd_clk[k], generated  508.626 ps    func   clk_core inverted, one per lane (k = 0 to 3)
scan_clk    ports clk_core and clk_cfg  10 ns         shift  tester clock through the chip's clock controller
==========  ==========================  ============  =====  =================================================

Releases 1.0 to 2.1 run clk_core and fwd_clk_k at 678.168 ps (1474.56 MHz)
and clk_cfg at 1,356.336 ps (737.28 MHz), with the same sources, relations
and shift clock. The constraints take every period and every bound derived
from one from the clk_core period, and the port budgets, the uncertainty and
the derates are absolute figures, the same in both grades.

clk_cfg comes from a divider of the same PLL outside the block. Its rising
edges align with every other rising edge of clk_core at the pins. Paths
between the two clocks are timed in both directions as single-cycle paths of
clk_core, and no synchroniser is used between them.

The chip must hold the skew between the clk_core and clk_cfg pins within
20 ps. The constraints add these 20 ps to the setup and hold uncertainty of
every path between the two clocks, in both directions, so such paths are timed
with 40 ps of setup and 28 ps of hold uncertainty against 20 ps and 8 ps
within a clock. The pin skew is a required check of the chip top (Sankuru-DPD
integration notes, section 2).

Each SRAM macro takes clk_core through its own clock gate, which is enabled
by the macro's registered chip enable (section 12.3). In func mode a macro's
clock pin therefore toggles only in the cycles in which the macro is read or
written. The gated clock is clk_core itself, propagated through the gate, and
the constraints create no clock for it.

The func constraints hold scan_en at 0. In shift mode the chip drives the
tester clock onto both clock pins, and the shift constraints create scan_clk on
both ports with scan_en held at 1. scan_en opens every clock gate, the SRAM
gates included, so in shift every flop and every macro is clocked in every
cycle.

4  Number formats and arithmetic
================================

The datapath is bit exact, and the reference model implements the rules of
this section. Each right shift ``>>`` is arithmetic (floor),
``sat_N(v)`` clamps v to [-2^(N-1), 2^(N-1) - 1], and ``clip_N(v)`` clamps
it to [-(2^(N-1) - 1), 2^(N-1) - 1].

4.1  Formats
------------

The formats of the main signals are listed below.

===================  ========  =====  ===========================  ====================================
Signal               Format    Bits   Range                        Notes
===================  ========  =====  ===========================  ====================================
I, Q                 Q1.15     16     [-1, 1)                      signed
u                    U1.17     18     [0, 2)                       unsigned, value u / 2^17
a0 to a3             Q2.15     18     [-4, 4)                      gain coefficients
t2, t1, g22          Q6.15     22     [-64, 64)                    Horner intermediates, never saturate
g                    Q2.15     18     [-4, 4)                      gain after sat_18
p0 to p2             turns     18     [-0.5, 0.5) turn             units of 2^-18 turn
s1, phi22            turns     22     [-8, 8) turn                 full range, never wrapped
phi                  turns     18     one turn                     phi22 mod 2^18
n                    index     10     0 to 1023                    phase index, 1024 per turn
cos, sin             Q1.16     18     [-1, 1]                      65536 is 1.0
v, z                 Q2.15     18     [-4, 4)                      rotator output z
hI_k, hQ_k           Q2.15     18     [-4, 4)                      FIR taps
y_I, y_Q             Q9.30     39     exact                        full precision for six taps
r_I, r_Q             Q1.15     16     (-1, 1)                      output sample, never -32768
===================  ========  =====  ===========================  ====================================

4.2  Input gating
-----------------

The input stage passes ``x = (I, Q)`` when in_valid is 1 and ``x = (0, 0)``
otherwise, and ``frame = in_frame & in_valid``. During core reset the stage
outputs ``x = 0`` and ``frame = 0``. The later units see only the gated
sample.

4.3  Magnitude squared
----------------------

The magnitude squared and its 18-bit code are::

   s = I*I + Q*Q                       (unsigned, at most 2^31)
   u = min(s >> 13, 2^18 - 1)

A full-scale sample (I = Q = -32768) gives s = 2^31, which saturates to the
top code of u instead of wrapping to 0.

4.4  Multiply-add
-----------------

All Horner steps use the same multiply-add, with a 22-bit signed
multiplicand t and an 18-bit signed addend a::

   MAC(t, a) = (u*t + (a << 17) + 2^16) >> 17

The result is kept in 22 bits. dpd_mac has an output mode parameter (FULL,
SAT18 or WRAP18) that selects full range, sat_18 or the low 18 bits.

4.5  Gain
---------

The gain polynomial is evaluated from the highest term down::

   t3  = a3                            (sign-extended to 22 bits)
   t2  = MAC(t3, a2)
   t1  = MAC(t2, a1)
   g22 = MAC(t1, a0)
   g   = sat_18(g22)                   (Q2.15)

The chain carries four guard bits, so only the final gain saturates. The
bounds follow from u < 2 and \|a\| <= 4 at each step, as listed below.

=====  ==========================  ===========
Value  Bound                       Inside
=====  ==========================  ===========
t3     \|t3\| < 4                  [-64, 64)
t2     \|t2\| < 2 x 4 + 4 = 12     [-64, 64)
t1     \|t1\| < 2 x 12 + 4 = 28    [-64, 64)
g22    \|g22\| < 2 x 28 + 4 = 60   [-64, 64)
=====  ==========================  ===========

No 22-bit result overflows for any 18-bit coefficients and any u. The
rounding adds at most half an LSB at each step, which the margin to 64 covers.

4.6  Phase
----------

The phase polynomial uses the same multiply-add::

   s1    = MAC(p2, p1)                 (p2 sign-extended, full 22 bits)
   phi22 = MAC(s1, p0)
   phi   = phi22 mod 2^18              (low 18 bits)

The inner sum s1 is kept at full range and is never wrapped or saturated.
Its bound is \|s1\| < 2 x 0.5 + 0.5 = 1.5 turn (393216 < 2^21), and
\|phi22\| < 2 x 1.5 + 0.5 = 3.5 turn, so both fit 22 bits. The wrap to one turn
is taken only after p0 has been added, because wrapping s1 would change the
result by u turns (Sankuru-DPD design review, SR-1).

4.7  Sine and cosine
--------------------

The phase is rounded to a 10-bit index, split into a quadrant q and an offset
k::

   n = ((phi + 2^7) >> 8) mod 1024
   q = n[9:8],  k = n[7:0]

The quarter-wave table holds ``T[k] = round(sin(2*pi*k/1024) * 2^16)`` for
k = 0 to 255, where round() is half away from zero on the double value. Its
entries are 0 to 65535 and fit 16 unsigned bits. ``T[256] = 65536`` (1.0) is
produced by logic, not by the table. The quadrants map as below, and cos and
sin are 18-bit signed Q1.16.

===  ============  ============
q    sin           cos
===  ============  ============
0    T[k]          T[256-k]
1    T[256-k]      -T[k]
2    -T[k]         -T[256-k]
3    -T[256-k]     T[k]
===  ============  ============

The table is generated by scripts/gen_sine_table.py into rtl/dpd_sine_rom.sv,
which is committed and says in its header that it is generated.

4.8  Rotator
------------

The rotator scales the sample that produced u, delayed to meet the gain, and
then rotates it::

   v_I = sat_18((I * g + 2^14) >> 15)                      (Q2.15)
   v_Q = sat_18((Q * g + 2^14) >> 15)
   z_I = sat_18((v_I * cos - v_Q * sin + 2^15) >> 16)      (Q2.15)
   z_Q = sat_18((v_I * sin + v_Q * cos + 2^15) >> 16)

4.9  FIR
--------

The FIR has FIR_TAPS complex taps h_k = (hI_k, hQ_k) and sums at full
precision::

   y_I(n) = sum over k of (hI_k * z_I(n-k) - hQ_k * z_Q(n-k))
   y_Q(n) = sum over k of (hI_k * z_Q(n-k) + hQ_k * z_I(n-k))

The history z(n-k) holds whatever samples entered the FIR before, and zeros
after a core reset of the minimum length (section 8). Each product fits 36
bits, and the sum of twelve products for six taps fits 39 bits.

Each complex product is built from three real products, which give the same
integers as the four above::

   y_I(n) = sum over k of (zI * (hI_k + hQ_k) - hQ_k * (zI + zQ))
   y_Q(n) = sum over k of (zI * (hI_k + hQ_k) + hI_k * (zQ - zI))

with z = z(n-k). The sample sum and difference (19 bits) are formed once, as
the sample enters the FIR, and travel down the delay line. The tap sum
hI_k + hQ_k (19 bits) is registered in the staging set of the coefficient
path one cycle after its fields, and loads into the FIR with the taps.

4.10  Output rounding and clipping
----------------------------------

The output is rounded and clipped symmetrically to 16 bits, I and Q
independently::

   r_I = clip_16((y_I + 2^14) >> 15)
   r_Q = clip_16((y_Q + 2^14) >> 15)
   dac_data = {r_I, r_Q}

The positive and negative clip are then the same size, and the code -32768
(0x8000) never leaves the block. The output capture buffer holds the same
value as dac_data. The rounding constant may be folded into the FIR adder
tree, provided that the result is identical.

Releases 1.0 and 1.1 used sat_16 here, which gives -32768 where clip_16 gives
-32767 (0x8001), both for a saturated value and for an exact result of
-32768. Every other code is the same in all releases.

The rounding registers in dpd_round still hold sat_16 of the sum, as in
release 1.1. With s the register output, the clip changes bit 0 only::

   r[15:1] = s[15:1]
   r[0]    = s[0] | (s[15] & ~(s[14] | s[13] | ... | s[1]))

The new bit 0 drives only the functional loads, which are the bit-0 registers
of lane 2 (r_I[0]) and lane 0 (r_Q[0]) and the output capture sample register
(out_sample_q in dpd_capture). The scan chain keeps the rounding registers'
own outputs. A clip in front of the scan links would shift a 1 into the chain
wherever the registers hold 0x8000, which equivalence, run with scan_en at 0,
cannot see (Sankuru-DPD design review, DR-14).

4.11  Pass-through set
----------------------

The pass-through set is a0 = 32768 (1.0), a1 = a2 = a3 = 0,
p0 = p1 = p2 = 0, h0 = (32768, 0) and every other tap 0. With it the gain is
1.0, the phase index is 0, cos is 65536 and sin is 0, so dac_data equals the
gated input sample, except that an input component of -32768 leaves as
-32767 (section 4.10). In releases 1.0 and 1.1 the output equalled the input
bit for bit.

5  Latency and pipeline
=======================

The latency L is 27 cycles for every sample, against a limit of 34, because
the radio's timing advance depends on it. A sample captured at the west pins
by rising edge n of clk_core is launched at the east pins by edge n + 26, so
27 register stages stand between the pins, the input and lane registers
included. The testbench prints FIGURE latency_cycles, measured as the index of
the edge after which the sample appears on dac_data, less the index of the
edge that captured it at in_data, plus 1.

The register stages are allocated as below.

=====================  ======  ========  ================================================
Unit                   Stages  Numbers   Notes
=====================  ======  ========  ================================================
Input register         1       1
Magnitude squared      3       2 to 4
Horner, gain           9       5 to 13   three multiply-adds of 3 stages
Horner, phase          6       5 to 10   two multiply-adds of 3 stages
Sine and cosine        2 + 1   11 to 13  table, then 1 stage to align with the gain
Rotator, g times x     3       14 to 16
Rotator, rotation      3       17 to 19
FIR                    6       20 to 25
Output rounding        1       26
DAC lane               1       27
=====================  ======  ========  ================================================

The sample is delayed by 12 stages beside the magnitude squared and the
Horner steps to meet the gain. The frame bit, the switch marker of section 6
and the capture tags of section 7 travel with the sample, so the latency is the
same for every sample. The 7 cycles between 27 and 34 are kept for later
timing fixes.

5.1  Stage cuts at 1966.08 MHz
------------------------------

At 1966.08 MHz a stage at SS has about 350 ps for logic, once 20 ps of
local skew and about 12 ps of clock OCV are taken from the period with the
uncertainty, the setup and the clock to output. The register boundaries
inside the units are placed for that budget. Each cut moves work between
the stages of one unit, so the stage counts and numbers above stand, and
every register at a unit's boundary holds the value that it held at
1474.56 MHz. A row count names the carry-save rows that a stage leaves in
its registers, and stages are counted within each unit.

Each stage is judged at placement at SS with ideal clocks, after setup
repair, with 32 ps more setup uncertainty than the constraints give, so
that the placed figure stands for the figure after the clock tree (make
judge). The aim is a worst slack of about -25 ps (5% of the period) or
better in every unit. The table below gives the cuts and each stage's
worst slack in two runs of the same netlist on the 66-step outline. In J7
the repair aims at the constraints alone, and in J5 it aims at the same
32 ps.

.. table:: Stage cuts and worst slack, judged at placement at SS with 32 ps more uncertainty

   ==================  =====  =====================================================  ========  ========
   Unit                Stage  Work and registers                                     J7 (ps)   J5 (ps)
   ==================  =====  =====================================================  ========  ========
   Magnitude squared   1      squares to carry-save rows, full-scale flag            +12.9     +40.2
                       2      rows to a pair                                         +91.0     +99.8
                       3      add, saturation by the full-scale flag                 +46.9     +62.5
   Multiply-add        1      both 9-row arrays to three rows each                   -7.1      +0.7
   (each of five)      2      last array level, six rows to a pair                   -1.0      +30.5
                       3      add, then saturation or cut                            +27.1     +5.0
   Sine and cosine     1      10-bit index, table index chosen by quadrant           +58.6     +65.3
                       2      both tables, read from two copies of each index        -8.7      +23.2
                       3      signs                                                  +26.8     +54.0
   Rotator, g x x      1      Booth products to four rows                            +21.1     +47.0
                       2      last two product levels and rounding to a pair         +48.4     +59.8
                       3      add, saturation to 18 bits                             +36.5     +40.1
   Rotator, rotation   4      four Booth products to six rows                        -13.9     +5.0
                       5      last product level, five rows to a pair                +24.4     +44.0
                       6      add, saturation to 18 bits                             +14.8     +29.0
   FIR                 1      sample, sum and difference delay lines                 +53.8     +68.1
                       2      shared product to four rows, each term to three        -14.4     +5.5
                       3      last product level, tree to ten rows                   -1.9      +12.1
                       4      tree to three rows                                     +12.1     +29.8
                       5      last tree level, pair registered                       +216.0    +215.3
                       6      add, rounded sum                                       +43.8     +49.8
   ==================  =====  =====================================================  ========  ========

The first stage of every multiplier, a Booth or partial-product select and
three adder levels, sets the limit. A single run gives it to within about
25 ps: in J4, whose netlist differs from J7's only in the names of the
scaled-sample registers, the FIR's stage 3 read -39.9 ps. The add of
every multiply-add, of both rotator steps, of the FIR and of the magnitude
squared ends in a register that synthesis bounds at 290 ps, since its own
delay estimate would otherwise build a ripple chain that misses at
placement. The saturated ones are named as quotient registers for that
reason. The magnitude squared finds I = Q = -32768, the only sample that
sets bit 31 of I² + Q², from the sample itself, so its saturation does not
wait for the sum.

Release 3.1 moves four of these cuts to a narrower point of the same stage
(section 21.2). Stage 2 of each multiply-add, of the magnitude squared and
of the rotator's g x x, and stage 5 of the FIR, add the columns below the
point from which the next stage keeps its bits and register only their
carry beside the upper columns of the pair. Stage 3 of the FIR registers
no column that the tree leaves constant. Every unit keeps its stages and
every output bit, and the low carries join the adder registers that
synthesis bounds at 290 ps.

The capture readback is off the sample path. In release 3.0 each macro's
half word was registered beside the macro (512 read registers), one macro of
a group was chosen in the next stage and one group in the stage after, so a
capture read answered one clk_core cycle later than at 1474.56 MHz, inside
the bus response bound of Sankuru-DPD interface, section 4.1. The read from
rd_out to those registers was 364 ps of derated access and a half select.
Judged as above it read -26.3 ps (J7) and -19.5 ps (J5) with ideal clocks,
and -1.3 ps and +5.5 ps with each capture macro's clock pin 25 ps ahead of
its read registers, a lead that the clock tree built (section 12.5). The
stages after the read registers read +110.2 ps or more. Release 3.1 takes
the word through the half select and the macro select into one read
register as a two-cycle path and answers in the same cycle as release 3.0
(section 21.1).

6  Coefficient sets and swap
============================

6.1  Set layout
---------------

A coefficient word is 64 bits and holds three 18-bit signed fields, slot 0 in
bits 17:0, slot 1 in bits 35:18 and slot 2 in bits 53:36. Bits 63:54 are
stored and ignored. A set is eight words, of which word 7 is spare and not
read. The 19 fields, in the order a0, a1, a2, a3, p0, p1, p2, hI_0, hQ_0,
hI_1, hQ_1 and so on to hQ_5, are placed so that field i is in word i / 3 at
slot i mod 3. Taps at or above FIR_TAPS are ignored. The word table and the
mapping of the two 32-bit halves are given in Sankuru-DPD interface,
section 5.3.

6.2  Banks
----------

Each of the two banks is one 256 x 64 SRAM and holds 32 sets, at memory
address set x 8 + word. The bus writes only the idle bank and the reload reads
only the active one, so the two never meet on one macro. After a core reset
bank 0 is active and bank 1 idle, and the active coefficient registers in
dpd_horner and dpd_fir hold the pass-through set. The contents of the banks
are not reset.

6.3  Swap, cancel and reload
----------------------------

All swap state is held in clk_core by dpd_coef. The states are IDLE, ARMED
(a swap is requested and waits for a frame strobe) and RELOAD (the strobe has
been taken).

A swap request with set index s moves IDLE to ARMED. In ARMED the next frame
strobe, a sample with frame = 1 at the input stage output, is taken. The idle
bank becomes active, the active set index becomes s, the state becomes RELOAD,
and the seven words of set s are read from the newly active bank into a
staging register.

The new coefficients take effect on the sample 16 samples after the strobe
sample, so a strobe sample n0 gives n0 + 16 as the first new sample. The 16
samples cover the reading of the set into the staging register. A switch
marker is injected with sample n0 + 16 at the input stage output and travels
with it. Each unit loads its active registers from the staging register when
the marker reaches the stage that uses them, so every unit uses the old set
for the samples before the marker sample and the new set from it on. At the
FIR this means that output n0 + 16 is formed with the new taps over a history
that was produced with the old gain and phase.

The state returns to IDLE when the marker sample has passed the FIR, about 40
cycles after the strobe (16 samples to the marker and 24 stages from the input
stage output to the FIR output). Strobes that arrive in RELOAD are ignored for
swapping and still travel as frame bits. A second swap therefore cannot
overwrite the staging register while a set is being loaded.

A cancel moves ARMED to IDLE with nothing changed. When a cancel is decided
in the clk_core cycle in which a strobe is taken, the strobe wins and the swap
goes on. Coefficient writes are refused in ARMED and RELOAD, so no write can
reach the bank that is becoming active. The bus responses in each state and
the outcome when requests meet are given in Sankuru-DPD interface, sections 6
and 9.

7  Capture
==========

7.1  Buffers
------------

The input buffer holds the DPD input (x after the input gate), and the output
buffer holds the DPD output (r, the value sent on dac_data). Each holds 4096
samples in eight 256 x 64 SRAMs, two samples a word. Ring position p (0 to
4095) maps to macro p[11:9], word p[8:1] and half p[0], where half 0 is bits
31:0 and half 1 is bits 63:32. A sample is stored as {I, Q}. The buffers are
not cleared by reset or by a start.

The macros have no write mask, so the even sample of a pair is held and the
word is written with the odd one. A stop therefore always completes the
current pair.

7.2  Alignment
--------------

The capture enable is tagged onto the sample at the input stage output and
travels with it as a matched delay line. The output side counts the enabled
samples that reach it from the start, and because a start is accepted only
with the line empty, the count is the position of the sample on the input
side. The output side thus writes the output value of a sample at the same
position when that sample reaches the output rounding stage, at the 28th clk_core edge
after the sample was taken at in_data (Sankuru-DPD interface, section 7.3). Both buffers thus hold the input and the output of the same
samples at the same positions, paired alike, whatever the latency.

7.3  States
-----------

The capture states are STOPPED, RUNNING and DRAINING. A start moves STOPPED
to RUNNING with position 0. In RUNNING each sample at the input stage output
is written at position p, which then advances modulo 4096. A stop, from the
CPU or from the frame trigger after its post-trigger count, ends the input
side at the end of the current pair and moves to DRAINING. Capture returns to STOPPED only
after the output side has written the word of the last sample, and the buffers
can be read only in STOPPED. The register-level rules are given in
Sankuru-DPD interface, section 7. From release 2.1 two flags of CAP_STATUS
tell whether an output sample written in the run was clipped (section 19.1).

The readback goes from the macros through the half select and the macro
select into one read register on clk_core (section 21.1), so the path that
crosses to clk_cfg starts at a clk_core register and not at a macro
(Sankuru-DPD design review, DR-5).

8  Resets
=========

core_rst_n and cfg_rst_n are asynchronous and active low at the pins. Each
passes a two-stage synchroniser (dpd_reset_sync) in its own domain, whose
output rst is a synchronous, active-high reset for that domain. Asynchronous
assertion is not used, because ASAP7 has no scan flop with an asynchronous
reset. Assertion therefore takes up to two cycles to reach the logic, and both
clocks must run while either reset is low. Datapath registers have no reset.
Control registers reset synchronously, and the coefficient registers reset to
the pass-through set with their clock gate enabled during reset. The bus
accepts no transfer while either domain is in reset.

The minimum lengths and the effect of each reset alone are listed below.

==========  ==========================  ==========================================================
Reset       Minimum length              Effect of this reset alone
==========  ==========================  ==========================================================
core_rst_n  64 cycles of clk_core       The datapath is flushed with zeros. The active coefficients
                                        are the pass-through set, bank 0 is active, the set index is
                                        0 and the swap state is IDLE, so a pending swap is dropped.
                                        Capture is STOPPED at position 0, not wrapped, not
                                        triggered and disarmed. CAP_POST and the coefficient
                                        holding register are 0. An open transfer is answered with
                                        SLVERR, and no new transfer is accepted until the reset
                                        ends. A write with only one channel accepted takes the
                                        other after the reset ends and is then served normally.
                                        SRAM contents are kept.
cfg_rst_n   16 cycles of clk_cfg        The AXI slave returns to idle. An open transfer is
                                        abandoned without a response, and no transfer is accepted
                                        while the reset lasts. Nothing in clk_core changes, so a
                                        pending swap, the bank pointer and capture go on.
==========  ==========================  ==========================================================

The minimum lengths are 32.6 ns for core_rst_n and 16.3 ns for cfg_rst_n at
1966.08 MHz, and 43.4 ns and 21.7 ns at 1474.56 MHz.

The core synchroniser gives two copies of the reset. The early copy, two
clk_core edges after the pin falls, stops the AXI slave from accepting
transfers. The clk_core logic enters reset on the late copy, three edges after
the early one, so no transfer is accepted while the logic behind it is in
reset. Both copies release together, two edges after the pin rises. The core
reset covers the five edges to the late copy, the 27 pipeline stages and up
to six samples of FIR history (5 + 27 + 6 = 38 cycles), and leaves the rest
for closing a handshake. The cfg reset covers its two synchroniser stages and
the closing of a handshake. Both resets may be asserted together, in any order
and at any time. Assertion is asynchronous at the pin and release is
synchronised. No crossing signal is a single-cycle event (section 12.4 and
Sankuru-DPD interface, section 4.2), so a reset of one domain alone cannot
create a request or an answer. The first access may be presented in the first
clk_cfg cycle after the synchronised resets release.

9  DAC lanes
============

9.1  Structure
--------------

Lane k carries dac_data[8k+7:8k] and dac_frame[k] and is timed against
fwd_clk[k]. dac_data is {r_I, r_Q}, so lane 0 carries Q[7:0] and lane 3
carries I[15:8]. dac_frame[k] is the frame bit of the output sample and is the
same on all four lanes.

The nine output registers of a lane and its forwarded-clock cell form a
cluster beside the ten pins of the lane on the east edge, fed by one leaf of
the clk_core tree. The forwarded clock is that leaf inverted through one kit
inverter instance, which the flow keeps. Data switches with the falling edge
of fwd_clk[k], and the DAC samples mid-eye on its rising edge. The registers,
the clock cell and an identical output buffer on all ten pins are fast cells
with equal wire, so that the delay D from the leaf to the pins, which the
data and clock paths do not have in common, stays short. Each register drives
its data inverter and a split buffer beside it, which carries the register's
other loads and its scan link, so all the lane registers see the same load.

9.2  Timing window
------------------

At the pins each bit must switch within ±30 ps of the falling edge of its lane
clock. The port check compares data and clock at the pins on one edge, with an
output delay of -min 30 ps and -max -30 ps and a multicycle of 0 for setup and
-1 for hold. Less 20 ps of setup and 8 ps of hold uncertainty, data minus
clock at the pins must lie in [-22, +10] ps. The 5% OCV derate acts on the
delay D of both paths after the leaf, and narrows the window by about 0.1 D
on each side, as listed below.

===============================  ============================  ============================
Quantity                         SS                            FF
===============================  ============================  ============================
Window at the pins               [-22, +10] ps                 [-22, +10] ps
Window after OCV                 [-22 + 0.1 D, +10 - 0.1 D]    [-22 + 0.1 D, +10 - 0.1 D]
Delay D after the leaf           about 108 ps (LVT estimate)   to be measured
Window with that D               [-11.2, -0.8] ps              wider than at SS
Centre (data minus clock)        -6 ps                         -6 ps
Largest D that leaves a window   160 ps                        160 ps
===============================  ============================  ============================

The clock path is aimed about 6 ps later than the data at SS, at the centre of
the derated window, and trimmed by hand after the tree from the lane table at
SS and FF. A perfectly matched clock path does not pass, because the +10 ps
bound is exceeded by OCV alone (Sankuru-DPD design review, DR-2). The first
constrained timing run must show that the path common to the leaf is credited
(clock reconvergence pessimism removal through the generated clock).

The lane registers must also stay within 5% of the period of the mean
arrival of clk_core, which is 25.4 ps at 1966.08 MHz and 33.9 ps at
1474.56 MHz. Lanes may differ by up to 120 ps, which the DAC FIFO
absorbs.

10  Memories
============

Each SRAM is a fakeram_256x64 of the kit (16.72 x 42 um, pins on one long
edge in M4) behind the wrapper dpd_sram, which also holds the macro's clock
gate. The 18 instances are used as below.

===================  =====  ===========  ==================================================
Memories             Count  Unit         Use
===================  =====  ===========  ==================================================
Coefficient banks    2      dpd_coef     32 sets of 8 words, bus writes idle, reload reads active
Input capture        8      dpd_capture  last 4096 input samples, two a word
Output capture       8      dpd_capture  last 4096 output samples, two a word
===================  =====  ===========  ==================================================

10.1  Access and clock
----------------------

Each SRAM input comes from a clk_core register in the caller of the wrapper.
rd_out of a coefficient bank is registered once beside the bank, and the
rd_out of the 16 capture macros reaches one read register through the half
and macro selects over two cycles (section 21.1). The chip enable, which also
enables the macro's clock gate, has a register of its own beside each macro.
Only one macro of a capture group (four macros of one buffer in one row) is
accessed at a time, so each group has one register each for the address,
write enable and write data, fanned out to its four macros. The bus writes
only the idle coefficient bank, so the two banks share one write data
register pair, placed between them at the centre of the block. The pair
replaces a register per bank beside its macro and saves about 48 um² at
freeze, and the write data path into the banks had 93.8 ps of setup at SS and
33.7 ps of hold at FF in release 1.1, which covers the longer wire. A macro
samples these registers only in its own access cycles. No clk_cfg register
drives a macro pin.

The macro's clk pin is driven by the gate u_gate in dpd_sram, whose enable is
the registered chip enable that also drives ce_in (section 12.3). With scan_en
at 0 the macro receives exactly those rising edges of clk_core at which ce_in
is 1, which are the edges of its reads and writes, and no other edge. Read
data appears on rd_out after that edge. Between accesses rd_out holds the word
of the last access and is not evaluated again, whereas an ungated clock with
ce_in = 0 would make the kit model drive X. The reload uses rd_out only in
the cycle after a read. The capture readback of release 3.1 uses it in the
two cycles after a read and relies on the held word there, because a
capture buffer is read only while capture is STOPPED, so no capture macro is
clocked in those cycles. ce_in stays connected, and a macro is never clocked
with ce_in at 0 in func mode.

The chip enables are reset to 0, so the macros are not clocked while the
core is in reset and keep their contents.

At 1966.08 MHz the read of a capture macro binds. At SS it takes 364 ps of
derated access (section 10.2), and in one cycle the half select and the wire
into a read register have about 90 ps left after the uncertainty and the
setup. Release 3.0 therefore placed the 32 read registers of each capture
macro and the half select ahead of them in the pin channel that the macro
faces, beside its read data pins (section 11.2). Its read registers were
clocked through the capture unit's gate and the macro through its own gate,
so the two shared no leaf of the tree, and local skew and clock OCV would
have taken the margin. The clock tree therefore scheduled each capture
macro's clock pin ahead of its read registers (section 12.5). Release 3.1
gives the read two cycles, which leave about 570 to 590 ps for the selects
and the wire (section 21.1). The coefficient bank reads had +75.1 ps at
placement in the study of the grade (run R28a) and keep the balanced macro
clock of section 12.1.

10.2  Timing views
------------------

The kit has only a typical view of the macro (0.7 V, 25 C), with 218 ps of
access time and 50 ps of setup and hold. Each corner therefore scales the
view by the ratio of the kit flops' clock-to-output delay at that corner to
their delay at TT, taken over the whole delay tables of DFFHQNx1, DFFHQNx2 and
SDFHx1, with 10% more on the pessimistic side. The scales are listed below.

=======  ================  ===========  ==========  ======================
Corner   Flop ratio to TT  Early delay  Late delay  Setup and hold checks
=======  ================  ===========  ==========  ======================
SS       1.37 to 1.52      0.90         1.67        1.67
TT       1.00              0.90         1.10        1.10
FF       0.70 to 0.77      0.63         1.10        1.10
=======  ================  ===========  ==========  ======================

The late scale at SS is the greatest ratio of 1.52 plus 10%, which gives
about 364 ps of access and 84 ps of setup and hold. The early scale at FF is
the least ratio of 0.70 less 10%, which gives 137 ps of access for hold out
of the macro. The early delay at SS and TT and the late delay and checks at
FF keep the typical value with 10% on the pessimistic side, which lies beyond
the corner's own ratio. Figures through a macro are estimates and are marked
as such.

10.3  Clock power
-----------------

The macro's view charges internal energy on its clk pin of 1.345 pJ for each
rising and each falling edge, at any input transition (the view's energy unit
is its capacitance unit, pF, times the square of its voltage unit, V, which is
pJ). It adds 128.9 uW of leakage (2.3 mW for the 18) and a small energy on
rd_out. A macro whose clock runs in every cycle therefore draws
2 x 1.345 pJ x 1474.56 MHz = 3.97 mW, accessed or not, which is 71.4 mW for
the 18. Sign-off adds to this the fixed 4 mW a macro instance of the locked
limits (macro_mw), 72 mW in all.

Release 1.0 clocked every macro in every cycle. With the gates a macro is
clocked only for the accesses listed below.

=====================  ========================================================  ====================
Macros                 Accesses                                                  Clocked cycles
=====================  ========================================================  ====================
Input capture (8)      one 64-bit word (two samples) every other cycle while     half of the cycles,
                       the buffer records, and one read for each capture         one macro at a time
                       window read
Output capture (8)     the same, 28 cycles later                                 half of the cycles,
                                                                                 one macro at a time
Coefficient banks (2)  seven reload reads after each frame strobe taken, and     a few in each swap
                       one write for each upper-half write from the bus
=====================  ========================================================  ====================

With both buffers recording, about one macro is clocked in each cycle, which
is 3.97 mW, about 4 mW. The power at TT on the workload is estimated below
from the release 1.0 figures (run R11, sign-off's power on the bench's
workload), with both buffers taken as recording throughout.

======================================  =================  =====================
Item                                    Release 1.0 (R11)  Release 1.1, estimate
======================================  =================  =====================
Macro clock pins                        71.4 mW            about 4.0 mW
Fixed figure of the limits              72.0 mW            72.0 mW
Leakage and other pins, by difference   2.5 mW             2.5 mW
SRAMs                                   145.9 mW           about 78.5 mW
Rest of the block                       43.8 mW            43.8 mW
Block                                   189.7 mW           about 122.3 mW
======================================  =================  =====================

The workload records in episodes only, so its clock pin share lies below
4 mW, and the block is expected at about 123 mW or less. The gates' own power
is small and is left out. The project's sign-off configuration carries a goal
of at most 135 mW on power_mw.

Sign-off's power at TT on the workload measured the figures below in run
R14. Like every SRAM figure, they rest on the macro's view and the fixed
figure of the limits and are estimates.

======================================  ======================  =================
Figure                                  Release 1.0 (R11, R12)  Release 1.1 (R14)
======================================  ======================  =================
Block (power_mw)                        189.7 mW                120.4 mW
SRAMs (macro_power_mw)                  145.9 mW                76.7 mW
Clock tree (clock_power_mw)             5.70 mW                 5.63 mW
Internal                                97.7 mW                 28.6 mW
Switching                               17.7 mW                 17.4 mW
Leakage                                 2.38 mW                 2.38 mW
Energy over the workload (24,991 ns)    4,742 nJ                3,009 nJ
======================================  ======================  =================

The block meets the goal and lies below the estimate of about 123 mW. Of
the 76.7 mW in the SRAMs, 72 mW is the fixed figure of the limits, which
comes on top of the internal, switching and leakage power. With the 18 gates
and their feeds added, the clock tree draws no more than in release 1.0.

11  Floorplan
=============

11.1  Area and outline
----------------------

The outline is fixed at RTL freeze from the measured cell area, at 66%
utilization and an aspect of 3:2 (width to height), with the core height
rounded to whole row steps of 2.16 um. At the freeze of release 1.0 the
netlist held 7,552 um² of cells, with every flop counted at its scan twin,
and 12,640 um² of macros, which fixed the core at 213.84 x 142.56 um (66.2%)
and the die at 220.32 x 146.88 um. Release 2.0 was frozen again at
6,560.9 um² of cells (section 18), which fixed the core at
207.36 x 138.24 um (67.0%) and the die at 213.84 x 142.56 um.

Release 3.0 was frozen at commit ca602f8 with 42,901 cells of 7,342.2 um²,
every flop counted at its scan twin. With the macros this needs 66 row steps
(65.5%), a core of 213.84 x 142.56 um and a die of 220.32 x 146.88 um
(32,360.6 um²), which is the outline of release 1.0 and exactly the
footprint ceiling of the grade (section 16). The 66-step outline holds
freeze counts from 7,176 to 7,786 um² (section 18.1). A 67th step would
give a die of 223.56 x 149.04 um (33,319.4 um²), above the ceiling, so
7,786 um² is the most that the grade's cells can take at freeze.

Release 3.1 was frozen at commit e0b56b3 with 41,416 cells of 7,000.3 um²
(8,036 flops), every flop counted at its scan twin, which is 398.1 um²
below release 3.0's RTL synthesized with the same settings (section 21.2).
With the macros this needs 65 row steps (66.4%), a core of
210.60 x 140.40 um and a die of 217.08 x 144.72 um (31,415.8 um²), one row
step and 944.8 um² (2.9%) below release 3.0. The 65-step outline holds
freeze counts from 6,576 to 7,176 um² (section 18.1).

The block as built is listed below. Cells are counted in the final layout
without decap and filler, and the utilization counts cells, taps and macros
against the core.

==========================  ==========================  ==========================  ==========================
Item                        Release 1.1 (run R14)       Release 2.0 (run R20)       Release 3.1 (run R40)
==========================  ==========================  ==========================  ==========================
Standard cells              61,253, of which 572 spare  48,157, of which 748 spare  48,470, of which 782 spare
Standard-cell area          8,868.0 um²                 7,406.0 um²                 7,850.7 um²
Mean area of a cell         0.145 um²                   0.154 um²                   0.162 um²
Macros, 18 x 16.72 x 42 um  12,640 um²                  unchanged                   unchanged
Core                        213.84 x 142.56 um,         207.36 x 138.24 um,         210.60 x 140.40 um,
                            30,485 um²                  28,665 um²                  29,568 um²
Utilization                 70.8%                       70.2%                       69.8%
Die                         220.32 x 146.88 um,         213.84 x 142.56 um,         217.08 x 144.72 um,
                            32,360.6 um²                30,485.0 um²                31,415.8 um²
==========================  ==========================  ==========================  ==========================

Release 1.0 held 59,502 cells of 8,806.3 um² on the outline of release 1.1,
at 70.6%, and release 1.2 holds the cells of release 1.1. Release 3.1 was
synthesized to 41,416 cells, and its layout adds 27,268 decap cells of
5,493.3 um² (87.0 pF) to the cells above (run R40).

The first outline was sized from an estimate of 84,000 standard cells at
about 0.12 um² each (about 10,100 um², the average including about 10,000
scan flops at 0.36 um²). With the macros this gave a core of about
34,500 um² at 66% and an outline of about 227 x 152 um. The block holds
fewer cells than that estimate (section 2), so the outline fixed at RTL
freeze is smaller.

The macros take 41% of the core of releases 1.1 and 3.0, 43% of that of
release 3.1 and 44% of that of release 2.0. The 17,845 um² left for
standard cells in release 1.1 are filled to about 50% by its cells, the
16,025 um² of release 2.0 to about 46%, and the 16,928 um² of release 3.1
also to about 46% (run R40).

11.2  Placement
---------------

The macros stand in two rows of nine along the north and south edges. In each
row the west four are input capture, the centre one is a coefficient bank, and
the east four are output capture. Neighbouring capture macros are mirrored so
that their pin edges face each other in pairs across a pin channel of about
8 um, which opens onto the middle band. A row is then about 210 um wide
(nine macros of 16.72 um, four channels and the gaps between pairs) and 42 um
high.

The middle band holds the datapath in data-flow order from west to east:
input, magnitude squared, Horner, rotator, FIR, rounding and lanes. In
release 2.0 it is 207 x 54 um (about 11,200 um², against 213 x 58.6 um
before), and the pin channels and row ends take the registers beside the
macros and their hold cells. The coefficient registers
and the reload sit at the centre between the two banks. The placer puts the
AXI slave's registers in the gaps on either side of the north coefficient
bank, next to the north pins.

In release 3.0 the middle band is again about 213.8 x 58.5 um. Each capture
macro's 32 read registers and the half select ahead of them were kept in the
pin channel that the macro faces (section 10.1), by one inclusive region for
each channel, which the two facing macros share. Other cells may still be
placed there. The halo on the macros' sides is 1 um, so that a channel of
about 8 um keeps about 6 um of rows. Releases 1.0 to 2.1 had a side halo of
4 um, which left the channels without rows. The halo above and below the
macros stays 2 um.

In release 3.1 the middle band is about 210.6 x 56.4 um, the core less the
two macro rows. The read registers beside the macros are gone (section
21.1). The half select of each capture macro, the cells that its read data
pins load, is found by tracing from those pins and kept in the pin channel
that the macro faces, so that 32 wires of each macro leave the channel where
64 would. The macro select and the read register are left to the placer.

11.3  Pins and layers
---------------------

The pins are placed by edge as below.

=====  ==================================================  ===================
Edge   Ports                                               Position
=====  ==================================================  ===================
West   in_data[31:0], in_valid, in_frame                   mid-height
East   dac_data[31:0], dac_frame[3:0], fwd_clk[3:0]        mid-height, lane order
North  s_axi_*, clk_core, clk_cfg, core_rst_n, cfg_rst_n   centre
South  scan_en, scan_in[15:0], scan_out[15:0]              centre
=====  ==================================================  ===================

Signals use M1 to M7, and supply uses M8 and M9 with straps on M5 (section
13). Signals from the north and south pins cross the macro rows on M5 to M7.
Each edge's group of pins is centred on its edge, so the pins of release 3.0
are centred as in releases 1.0 to 1.2, on the same die, and not as in release
2.x (Sankuru-DPD integration notes, section 15). The pins of release 3.1 are
centred on its own die, 1.104 to 1.632 um from those of release 3.0
(Sankuru-DPD integration notes, section 16).

11.4  Spare and decap cells
---------------------------

About 1% of the placed cells are spare gates for metal-only changes, in 44
clusters of fourteen gates and a tie cell that holds their inputs low.
Clusters stand on a grid over the middle band and beside each datapath unit,
each lane and the AXI slave. They are placed after the first global placement
and are kept from every repair step. Each cluster holds four NAND2, because
the release 1.2 change needed four NAND2 functions in each of its busiest
clusters and took two of them from AOI21 and AOI22 cells, and one of each
other kind. Their kinds and names are listed in Sankuru-DPD integration notes,
section 8.

Each cluster also holds two spare scan flops (SDFHx1), 88 in all, with D on
the cluster's tie net and SE on scan_en. They are clocked from clk_core as
ordinary sinks of the tree and are stitched into the chains (section 14), so
a later change that takes one rewires only its D and QN, and the flop is
already clocked and scanned. Their clock pins add 40.7 fF at SS to clk_core,
about 1% of its sinks.

The routed layout of release 3.1 holds 46 clusters, 782 cells with 92 spare
flops, as counted in its DEF (run R40).

Decap cells are placed after the clock tree and timing repair, before
detailed routing, so that the router sees their M1. They take free sites near
the clock buffers, the lane leaves and the SRAM pin edges only, and the rest
is left free for an ECO and for the filler cells placed after routing. Decap
and filler cells are not counted as placed cells.

12  Clock trees
===============

12.1  clk_core
--------------

clk_core has one tree from its pin. Its skew must be within 60 ps and its
insertion delay at most 380 ps, at SS and at FF, with the SRAM clock pins
included. The SRAM clock pins are balanced with the flops, not given a tree
of their own, which the tree builder would clock far ahead of the flops.
Their 50 ps hold requirement is met on the data side with delay cells, at one
to three cells on each of about 1,300 macro inputs (18 macros of 74 inputs
each), which the cell estimate includes. The four lane leaves are part of
this tree (section 9). In releases 3.0 and 3.1 the capture macros are
scheduled ahead of their read registers instead of being balanced with them,
and in release 3.1 the coefficient banks as well (section 12.5).

Each SRAM gate (section 12.3) is the hand-placed leaf of its macro. The clock
tree script takes the clock pin of every SRAM gate off clk_core before the
tree is built and places the gate beside its macro's clock pin. After the
build, the gates of each quarter of the core (north or south macro row, west
or east half) share a feed buffer at their centre. Each feed is joined to
the net of the register tree, at any depth below the root buffer, at which
its macro pins, through the gates, arrive nearest the mean register arrival
at SS and at FF, and the feed and each gate (ICGx4 or ICGx5) are sized to
that end. Without this step every macro pin would arrive late by the gate's
delay, which breaks the skew limit, hold into the macros at FF and setup out
of them at SS (Sankuru-DPD design review, DR-12).

The feeds keep the long wires from the central band to the macro rows off
the register tree. Joined straight to the tree, the 18 gates hung up to six
such wires on each second-level net, which moved the latest register by
23 ps at SS and widened the spread to 35.5 ps (run R13). A tree net now
carries one buffer pin for each quarter, and the register mean moves about
8 ps.

Joining a feed higher in the tree makes up the gate's delay, but the clock
path that the macro shares with the registers around it then ends earlier.
The 5% OCV acts on the part no longer shared, late on one side of each SRAM
path and early on the other, which costs about 0.05 x 2 x the gate delay,
about 6 ps with ICGx4.

The figures that the gates move are listed below with those of release 1.0.
The release 1.0 arrivals are from the flow's final clock report of run R12,
and its SRAM paths from make macro-paths in run R11. The release 1.1 figures
are from the clock report and make macro-paths of run R14. Paths through a
macro are estimates.

======================================  ================================  ================================
Figure                                  Release 1.0                       Release 1.1
======================================  ================================  ================================
SRAM clock pins, arrival at SS          198.3 to 210.4 ps, register       205.6 to 217.6 ps, register
                                        mean 203.9 ps                     mean 218.4 ps
SRAM clock pins, arrival at FF          112.0 to 122.9 ps, register       118.0 to 123.5 ps, register
                                        mean 120.1 ps                     mean 127.4 ps
SRAM clock pins, transition at SS, FF   no violation (R12)                65.0 ps, 32.4 ps (limit 227 ps)
Setup out of the SRAMs at SS            +83.5 ps                          +76.8 ps
Hold into the SRAMs at FF               +37.0 ps                          +33.7 ps
Enable paths into the SRAM gates, SS    no such path                      setup +260.4 ps, hold +150.8 ps
======================================  ================================  ================================

The macro pins arrive 0.8 to 12.8 ps ahead of the register mean at SS and
3.9 to 9.5 ps ahead at FF. The feeds are joined at the register mean of the
tree without them, and their load then moves that mean, as the clock tree
step reads it, from 211.1 to 219.3 ps at SS and from 123.6 to 127.6 ps at FF
(run R14).

12.2  clk_cfg
-------------

clk_cfg has its own tree, whose insertion delay is matched to that of
clk_core within 30 ps, because paths between the two clocks are timed
single-cycle in both directions.

12.3  Clock gates and wires
---------------------------

The capture logic, the coefficient logic and the active coefficient
registers in dpd_horner and dpd_fir sit behind clock gates, and each SRAM
macro has a gate of its own in front of its clock pin. dpd_clock_gate wraps
the kit ICG cell (pins CLK, ENA, SE, GCLK) with SE driven by scan_en, so
every gate passes the clock in shift. Its parameter DRIVE (1 to 5) selects
ICGx1 to ICGx5. The register gates use ICGx1 and are enabled during reset.
Each 32-bit half of a capture write bus has its own gate, enabled by the
registered pair phase, in place of a hold multiplexer on every bit. These
eight gates take clk_core directly, because a sample is on the line only
while capture is not stopped, when the capture gate is open as well. For the
same reason each coefficient bank's read register has a gate on clk_core,
enabled by the registered read tag, since reads are issued only in a reload.
Clock wires use M5 to M7 with a non-default rule.

The SRAM gate u_gate in dpd_sram uses DRIVE = 4 (ICGx4_ASAP7_75t_L), because
it drives the 25 fF macro clock pin alone and the repair steps do not resize
a clock gate that drives one sink. The clock tree step may raise it to ICGx5
(section 12.1). The delay and rise transition into that
pin at SS are listed below against the macro's maximum transition of 227 ps,
which is also the end of its tables (Sankuru-DPD design review, DR-11).

======  ==============  ===================
Gate    Delay at SS     Transition at SS
======  ==============  ===================
ICGx1   149 ps          302 ps, too slow
ICGx4   about 60 ps     about 81 ps
======  ==============  ===================

The enable of an SRAM gate is the macro's registered chip enable, the same
signal that drives ce_in. Its register stands beside the macro and is set by
the clk_core edge one cycle before the access. The gate's latch is
transparent while clk_core is low, so it takes the enable in the second half
of that cycle and passes the next rising edge, at which the macro samples
ce_in = 1 (section 10.1). The enable path is a full cycle from a register
beside the gate. It shares its net with ce_in, whose 50 ps hold requirement
at the macro may put delay cells on it, so its slack lies below the 490 ps
that the register alone would leave (+260.4 ps at SS in run R14).
Unlike the register gates, the SRAM gates stay closed during reset
(section 10.1).

12.4  Crossings
---------------

Each event between clk_cfg and clk_core is a level of the four-phase
handshake of the bus crossing, or a status level. No single-cycle pulse
crosses, because a one-cycle pulse of clk_core can fall between two edges of
clk_cfg and a pulse of clk_cfg is seen by two edges of clk_core
(Sankuru-DPD design review, DR-7).

12.5  Capture macro lead
------------------------

In release 3.0 the clock tree schedules the clock pin of each of the 16
capture macros at least 25 ps ahead of the clock of its read registers at SS,
and the tree is built for 35 ps. The read out of the macro closes only with
this lead (section 10.1). In run R28d it read +3.6 ps with ideal clocks, and
the 20 ps of local skew and about 6 ps of clock OCV on the paths that the
macro and its registers do not share would take that and more. The lead is
bounded on the other side by the 60 ps skew limit of clk_core and by hold of
the read at FF, which has about 130 ps. The coefficient banks stay balanced
with the registers as in section 12.1.

The macro is clocked through its own gate and its read registers through the
capture unit's gate, so the lead depends on where each gate's feed joins the
tree and is never assumed. The clock report gives, for each capture macro,
the arrival of its clock pin and of its read registers at SS and FF and the
lead between them. The least lead at SS must be 25 ps in release 3.0 and
15 ps in release 3.1. An early macro
clock also shortens setup and lengthens hold into the macro from the
registers that write it. Setup into the capture macros had +157.5 ps at
placement in run R28d.

If the lead cannot be held, the read becomes a two-cycle path from rd_out
to the read registers. This is valid because rd_out holds between accesses
(section 10.1) and capture is stopped during readback. The path then has a
written reason in the constraints and an assertion in the RTL that the
testbench runs.

Release 3.1 takes that two-cycle path for area (section 21.1), so its read
no longer needs the lead. The lead is kept for the write side, because an
early macro clock lengthens the hold paths into the macro, whose write pins
need 50 ps of hold at FF (section 20.4). Without the lead the tree of
release 3.0's netlist on 65 steps took about 1,000 more hold cells at those
pins (84 um² and about 1.2 mW at TT), while setup of the writes at SS moved
by 4 ps at most (run R39). The tree of release 3.1 is built for a lead of
25 ps at SS, against 35 ps in release 3.0, since 35 ps put the skew at SS
over 60 ps with release 3.1's netlist. The 10 ps between the build target
and the clock report's bound are for the step from the estimated tree to
the routed wires. The coefficient banks are built 25 ps ahead of the
register mean as well, for the hold of their own write pins.

The four feeds of the capture macros hang on a branch of their own from the
clk_core pin, a chain of up to three buffers at the core centre, instead of
tapping the register tree. With the lead this lowered the tree-stage skew
with the SRAM pins from 62.0 to 51.6 ps at SS on release 3.0's netlist
(run R39). On the routed layout of release 3.1 the least capture lead is
25.3 ps at SS and the leads lie between 14.0 and 16.9 ps at FF (clock
report, run R40).

The clock tree and the clock report find the read register by tracing
rd_out, which now reaches the one read register through the selects, so both
follow the new path.

13  Power grid
==============

The grid is sized for 150 to 250 mW at TT, about 0.3 A at 0.7 V. This range
is not a target. Release 1.0 drew 189.7 mW on the workload (run R11), and
release 1.1 draws 120.4 mW (run R14), within the project's own goal of
section 10.3. The specification's limits set no power target. The rails are M1
and M2. Vertical straps on M5 join the rails and cross the M4 supply bars of
each macro. M8 carries horizontal and M9 vertical straps over the
whole core, and the M9 straps are the supply pins of the block. The strap
pitch is set from the drop analysis, with the M5 straps sparse enough to leave
most of M5 for signals. No other signal layer carries supply.

The static IR drop must stay within 3% of 0.7 V, which is 21 mV on each rail.
In a hierarchy this limit would be split between the levels, since their
drops add. Here there is one level, so the whole 21 mV belongs to dpd_top,
measured from its M9 pins. The analysis takes 4 mW for each of the 18 SRAMs
(the capture figure, against 2 mW for a coefficient bank), which is 72 mW in
the macros whether or not their clocks are gated. At 1966.08 MHz these
figures scale with the clock to 5.34 mW and 2.67 mW, and the analysis of
release 3.0 takes 5.34 mW for each of the 18, 96.1 mW in all.

On release 3.1's die the M9 straps are 19 of VDD and 20 of VSS. With the
same 5.34 mW a macro, sign-off read a static drop of 4.70 mV (0.67%) on VSS
and 4.14 mV (0.59%) on VDD, each rail fed at its M9 pins (run R40).

14  Scan
========

Every flop is a scan flop, the spare flops included. There are 16 chains,
stitched after the clock tree is built and before timing repair, so that hold
repair sees the final links. Placement sees SI open. The flops of each clock
are taken leaf by leaf (a leaf being the net on the flop's clock pin), with
the leaves sorted from west to east by their centres, and cut into chains of
equal, even length, so only the leaves at a cut are shared by two chains. A
chain visits the leaves of the west half of its strip northwards and those of
the east half back south, so it starts and ends near the scan pins, and
within a leaf each next flop is the nearest. Neighbours on a chain therefore
share a leaf, and the shift paths see no skew of the tree. The clk_cfg flops
form their own chain, so no chain crosses domains. No chain ends on the first
stage of a synchroniser, which samples an asynchronous pin and must drive
only its second stage nearby.

The scan link of each DAC lane register leaves from the lane's split buffer,
not from the register's QN, so every lane register drives the same two
loads, its data inverter and the split (section 9.1). scan_out is driven 0
in the RTL, and the flow drives each port with the end of its chain ANDed
with scan_en, so it is constant in func mode. scan_in is not read in the RTL
and is stitched by the flow. The stitch writes the chain table, which the
scan simulation and the scan link check read with the routed layout. Shift
runs at 100 MHz on scan_clk.

The plan's estimate of about 10,000 flops gave about 670 flops a clk_core
chain and about 6.7 us a load at 100 MHz. As built, the 8,392 flops form 15
clk_core chains of 552 or 554 flops and one clk_cfg chain of 94, and the
scan shift simulation loads them in 810 cycles, 8.1 us at 100 MHz (runs R14
and R15).

Release 1.2 adds no flop, so its chains are those of release 1.1. The links
of the output rounding registers stay on the registers' own outputs, ahead of
the symmetric clip (section 4.10).

Release 2.0 stitches after the tree. On the trial layout of the release 2.0
RTL the 8,480 flops (88 of them spares) form 15 clk_core chains of 558 or 560
flops and one clk_cfg chain of 94, and 205 of the 8,464 links join two leaves,
against 3,625 with the placement stitch. The hold cells on links ending at SI
fell from 4,236 to 294 and all hold cells from 8,545 (589 um²) to 4,555
(357 um²), as counted by make hold-report. The spare flops, which the RTL
lacks, hold 0 and feed only SI pins while scan_en is 0, and the trial layout
passed sign-off's equivalence and RTL comparison and the project's
equivalence recipe with them.

On the release 2.0 layout of the frozen RTL (run R20) the 7,391 flops (88 of
them spares) form 15 clk_core chains of up to 488 flops and one clk_cfg chain
of 94, which the scan shift simulation loads in 744 cycles, 7.4 us at
100 MHz. 274 hold cells stand on links that end at SI, of 3,135 hold cells
in all.

On the routed layout of release 3.1 (run R40) the 8,128 flops (92 of them
spares) form 15 clk_core chains of 534 or 536 flops and one clk_cfg chain of
94, as the chain table gives them. The scan shift simulation loads them in
792 cycles, 7.9 us at 100 MHz, and the scan link check finds the 8,144
links of the 16 chains without a fault. 184 hold cells stand on links that
end at SI, of 1,409 hold cells in all.

15  Sizes and margins
=====================

The main sizes and margins are derived below from the figures above.

15.1  Stage budget
------------------

A register stage at SS has about 350 ps for logic at 1966.08 MHz and about
510 ps at 1474.56 MHz, with LVT flops, as listed below.

============================================  ===============  ===============
Item                                          1966.08 MHz      1474.56 MHz
============================================  ===============  ===============
Period of clk_core                            508.6 ps         678.2 ps
Setup uncertainty                             -20 ps           -20 ps
Local skew                                    -20 ps           -20 ps
OCV on the clock path after the common point  about -12 ps     about -12 ps
Clock to output                               about -65 ps     about -65 ps
Setup                                         about -25 ps     about -25 ps
Left for logic                                367 ps           536 ps
Less 5% OCV on the data path                  about 350 ps     about 510 ps
============================================  ===============  ===============

A multiply-add stage that took a partial product to a binary result would
cost about 670 ps at SS (Sankuru-DPD design review, DR-3), which is why the
products stay in carry-save form (section 2). Paths between clk_core and
clk_cfg carry 20 ps more uncertainty and have about 330 ps at 1966.08 MHz
(about 490 ps at 1474.56 MHz). A path that leaves an SRAM also pays the
derated access of about 364 ps, so rd_out of a coefficient bank is
registered beside its macro, and the capture read is given two cycles
(section 21.1).

Placement times the design with ideal clocks, which show neither the local
skew nor the clock OCV of the budget. At 1966.08 MHz each stage is therefore
judged at placement with 32 ps more setup uncertainty than the constraints
give (20 ps of skew and about 12 ps of OCV), so that the placed figure
stands for the figure after the clock tree, and a unit is cut further until
its worst slack so judged is within about 5% of the period (section 5.1).

15.2  Other margins
-------------------

The remaining sizes and margins are listed below for release 3.1. Section
18.1 gives the outline of release 2.0, and section 11.1 that of release 3.0.

==========================  ==========================================  ==================================
Item                        Derivation                                  Result
==========================  ==========================================  ==================================
Latency                     27 stages against a limit of 34             7 cycles spare
Core area                   (7,000.3 + 12,640.3) um² at the freeze of   210.60 x 140.40 um (65 row
                            release 3.1 / 0.66, in whole row steps      steps), 66.4%
Outline                     width / height = 3 / 2                      217.08 x 144.72 um die,
                                                                        31,415.8 um²
Footprint                   goal of 31,415.82 um²; 66 steps give        below 7,176.1 um² of cells at
                            32,360.6 um²                                freeze, 175.8 um² left
Capture read                2 x 508.6 ps less 20 ps uncertainty,        about 570 to 590 ps for the
                            364 ps derated access, setup and clock      selects and about 185 um of
                            terms                                       wire
IR drop                     3% of 0.7 V                                 21 mV a rail, all in dpd_top
SRAM power for IR drop      4 mW x 1966.08 / 1474.56, rounded up        5.34 mW a macro, all 18
DAC window at SS            [-22 + 0.1 D, 10 - 0.1 D] with D = 108 ps   about 10 ps wide, centre -6 ps
Lane spread                 registers within ±25.4 ps of the mean       at least 69 ps of 120 ps left
                            (5% of 508.6 ps)                            for lane-to-lane delay
Cross-domain uncertainty    20 ps pin skew added to 20 and 8 ps         40 ps setup, 28 ps hold
Core reset                  2 + 27 + 5 cycles before the handshake      64 cycles chosen, 32.6 ns
SRAM hold cells             18 macros x 74 inputs                       about 1,300 inputs
Scan load                   8,128 flops, 792 shift cycles x 10 ns       7.9 us (R40)
==========================  ==========================================  ==================================

16  Targets
===========

The targets of releases 3.0 and 3.1 are the locked limits of their level,
dpd_top_1966, and the specification's targets that the limits do not hold. The locked
limits are listed below. The port budgets, the uncertainty, the layers and
the IR limit are those of the 1474.56 MHz grade.

==============================  ==========================================================
Limit                           Value
==============================  ==========================================================
clk_core and fwd_clk_k          508.626 ps in func
clk_cfg                         1,017.252 ps in func
scan_clk                        10 ns in shift
Uncertainty                     20 ps setup, 8 ps hold, every clock
in_*                            input delay 0 to 300 ps against clk_core
s_axi_*                         input and output delay 0 to 650 ps against clk_cfg
dac_data, dac_frame             ±30 ps against the lane clock at the pin
Every port in shift             input and output delay 0 to 3 ns
Drivers and loads               BUFx4_ASAP7_75t_R on every input, 10 fF on every output
Layers                          signals up to M7, supply on M8 and M9
Static IR drop                  3% on each rail
SRAM power                      5.34 mW for each of the 18 macros
Cells                           at most 108,000
Latency                         at most 34 cycles (bench figure)
Samples a cycle                 at least 1 (bench figure)
Throughput                      at least 1966.08 MS/s
Die area                        at most 32,360.61 um²
==============================  ==========================================================

The checks that measure the targets are listed below. The results are
recorded with the runs.

===============================  ==========================================================
Check                            Targets
===============================  ==========================================================
Sign-off timing                  setup at SS, hold at SS and FF, 5% OCV, uncertainty,
                                 port budgets, DAC window ±30 ps at SS and FF
Lane table                       DAC window at SS and FF, lanes within 120 ps
Clock script                     clk_core skew 60 ps, insertion 380 ps, SRAM clock pins
                                 included, their transition at most 227 ps, each
                                 capture macro at least 25 ps (release 3.0) or
                                 15 ps (release 3.1) ahead of its read registers
                                 at SS
Sign-off slew check              transition at the 18 macro clock pins at most 227 ps
                                 at SS and FF
Cell script                      SLVT at most 32% of cells
SLVT share by stage              the share at each stage against the plan of section 20.2
Floorplan script in CI           66% utilization, 3:2 outline, pin sides, macro
                                 orientation, layers, on the placed layout; scan
                                 chains on the routed layout
Sign-off die area                at most 32,360.61 um², and the project's goal of at
                                 most 31,415.82 um² for release 3.1 (section 21.4)
Sign-off IR analysis             static IR drop 3%
Sign-off power                   the project's goals at TT on the workload, at most
                                 162.6 mW for release 3.1 (section 21.4), 170 mW for
                                 release 3.0 (section 20.5) and 135 mW for releases
                                 1.1 to 2.1
Testbench figures and goals      latency at most 34 cycles, one sample a cycle,
                                 throughput at least 1966.08 MS/s
Scan simulation                  shift through every chain of the routed layout
Scan link check                  every SI from the flop before it in the chain table,
                                 lane links through their split buffers
Four-state reset simulation      no control output unknown after reset
FIR tie test                     the rounding of section 4.10 exact on tie outputs at
                                 FIR_TAPS 2 to 6 (make fir-ties)
Low cut bound                    the bits that each unit drops below its rounding
                                 point carry nothing, at every parameter set that
                                 dpd_top builds and FIR_TAPS 2 to 6 (make low-cuts)
Shift entry simulation           read_multicycle_check quiet in shift after a capture
                                 read, and armed again after both resets (make
                                 shift-entry)
Read path assertion              read_multicycle_check in every testbench run, in func
                                 mode from a core reset to the next shift cycle: no
                                 capture macro clocked and no select changed in the
                                 two-cycle read, and the load exactly at its second
                                 edge (release 3.1, section 21.1)
===============================  ==========================================================

17  Revisions
=============

17.1  Releases
--------------

The releases of the block are listed below. Every release keeps the ports,
the stage count of every unit, the latency of 27 cycles and the frame bit of
release 1.0. Releases 1.1 and 1.2 keep its outline, release 2.1 keeps that of
release 2.0, release 3.0 takes that of release 1.0 again, and release 3.1
takes one of 65 row steps. Releases 1.0 to 2.1 run at 1474.56 MHz and
releases 3.0 and 3.1 at 1966.08 MHz. ID is read at FIR_TAPS = 6.

=======  ==========  ==============================================================
Release  ID          Change
=======  ==========  ==============================================================
1.0      0x44504416  first signed-off release of the block
1.1      0x44504416  each SRAM's clock gated by its own access (section 12.3),
                     which lowers the SRAM power, with nothing functional changed
1.2      0x44504426  symmetric output clip (section 4.10) and ID version 2, made
                     as a metal-only change on the routed layout of release 1.1
2.0      0x44504426  release 1.2's function on the 64-step outline, with the
                     area recovered (section 18), the scan chains stitched after
                     the clock tree and spare flops
2.1      0x44504436  clip flags clip_i and clip_q in CAP_STATUS and ID version 3
                     (section 19), made as a metal-only change on the routed
                     layout of release 2.0 with its spare flops
3.0      0x44504446  the 1966.08 MHz grade (section 20): release 2.1's function
                     with the stage cuts of section 5.1 and ID version 4, a
                     capture read one clk_core cycle later, on the 66-step
                     outline, built from the source
3.1      0x44504446  release 3.0's function and bus timing to the clk_core cycle
                     with less area (section 21): the capture read as a two-cycle
                     path into one read register and cuts moved to narrower
                     points, on the 65-step outline, built from the source
=======  ==========  ==============================================================

17.2  Identification
--------------------

The version field of ID (bits 7:4) is 1 in releases 1.0 and 1.1, 2 in
releases 1.2 and 2.0, 3 in release 2.1 and 4 in releases 3.0 and 3.1, so
software can tell the functions and the grades apart. Releases 3.0 and 3.1
have the same function and the same ID. The word is given in Sankuru-DPD
interface, section 5.2. The read data of the local registers carries
capture_post[5:4] of CAP_POST in bits 5 and 4 and the wrapped flag of
CAP_STATUS in bit 4, so release 1.2 changed the version in those two bits
of the read multiplexer in dpd_ctrl as below (Sankuru-DPD design review,
DR-18).

=====  ==============================================  ==================================
Bit    Release 1.2                                     Change from release 1.1
=====  ==============================================  ==================================
5      (ID decode) OR (CAP_POST decode AND             ID term added
       capture_post[5])
4      (CAP_POST decode AND capture_post[4]) OR        ID term removed
       (CAP_STATUS decode AND wrapped)
=====  ==============================================  ==================================

Release 2.0 keeps these terms. Release 2.1 sets bits 5 and 4 for version 3
and adds the clip flags to bits 5 and 6, as below (section 19.2).

=====  ==============================================  ==================================
Bit    Release 2.1                                     Change from release 2.0
=====  ==============================================  ==================================
6      (CAP_POST decode AND capture_post[6]) OR        clip_q term added
       (CAP_STATUS decode AND clip_q_q)
5      (ID decode) OR (CAP_POST decode AND             clip_i term added
       capture_post[5]) OR (CAP_STATUS decode AND
       clip_i_q)
4      (ID decode) OR (CAP_POST decode AND             ID term added
       capture_post[4]) OR (CAP_STATUS decode AND
       wrapped)
=====  ==============================================  ==================================

Release 3.0 is built from the source, in which ID is a constant word of the
read multiplexer of dpd_ctrl, so no term of it is made by hand. Version 4
sets bit 6 of the word and clears bits 5 and 4.

17.3  Metal-only change
-----------------------

Release 1.2 is made on the routed release 1.1 layout with spare cells and
metal only. Every cell of release 1.1, fill and decap included, keeps its
master and its place, and no flop is added, so the scan chains, the clock
trees and the power grid are those of release 1.1.

The clip of each component takes 14 spare gates in a tree of four levels on
the registers' QN outputs (QN = NOT r): seven NAND2 on pairs of QN1 to QN14,
four NOR2, two NAND2 that each give the complement of the AND of half the
15 literals, and an AO22 that gives QN0 AND (either NAND2 output), which is
the complement of the new bit. AOI21 and AOI22 cells with their other inputs left
on the tie net serve as NAND2. The AO22 drives the input of the inverter that
already drove the lane and capture registers, so that inverter and its
wiring carry the new bit to them, and the scan link stays on QN0. The gates
stand in the cluster beside the output rounding (c43), three lane clusters
(c24, c26, c27) and three grid clusters (c07, c15, c23).

The read data bits of ID are rebuilt beside their old gates from those
gates' inputs. Bit 4 is an AOI22 and an INVx4 on the four inputs of the old
AO221 without its C input, the ID term. Bit 5 is an AOI22 and an INVx4 on
the two inputs of the old AND2 and on the ID term. The late reset term then
passes one AOI22 and one strong inverter. The cells stand in the grid
clusters c20 and c19 below the read data registers. The cluster below the
AXI slave (c38) was tried first: an AO22 driving the 53 um to bit 5 missed
setup at SS by 49 ps in the estimate, and its AOI22 could not be reached by
the router without a short. The spare cells used are listed in the run
record of release 1.2.

The changed nets are routed in a separate session in which every other net is
held, and their wiring is then spliced into the layout. The router would
otherwise move neighbouring wires and the clock trunks on M5 to M7, and the
lane bits, with about 5.5 ps left in their window at SS, have no cell left to
trim them (Sankuru-DPD design review, DR-15). The lane table is therefore
judged again at SS and FF on the release 1.2 layout.

Release 1.2 was built at its own commit, where make built release 1.1 from
rtl/ and the change was a patch of the RTL, the reference model and the
testbench, applied to a copy in the build folder before the ECO script
edited the routed release 1.1 database. Release 1.2 had its own sign-off
configuration with the same locked limits and a frozen-layout check against
release 1.1 (base layers, ports, pins, pin order, outline, clock tree and
the held layers). The change has since been folded into rtl/, model/ and
tb/, and the testbench of release 1.2 is the locked one.

18  Release 2.0
===============

Release 2.0 is the next all-layer revision of the block. It carries the
function of release 1.2 in the source, recovers standard-cell area, is
frozen again and takes a new outline by the rule of section 11.1. Ports,
pin sides and pin order, clocks, modes, constraints, the latency of 27
cycles, the register map, ID (0x44504426) and every output code stay those
of release 1.2. Only the outline and the pin positions along each edge
change.

18.1  Area budget
-----------------

The core height is a whole number of 2.16 um row steps, rounded from the
height that 66% utilization and an aspect of 3:2 give. The 18 macros take
12,640 um², so the cell area at freeze, with every flop counted at its scan
twin, selects the outline as below.

=====  =====================  =====================  ==========  =======================
Steps  Core (um)              Die (um)               Die (um²)   Cell area at freeze
=====  =====================  =====================  ==========  =======================
66     213.84 x 142.56        220.32 x 146.88        32,360.6    7,176 to 7,786 um²
65     210.60 x 140.40        217.08 x 144.72        31,415.8    6,576 to 7,176 um²
64     207.36 x 138.24        213.84 x 142.56        30,485.0    5,985 to 6,576 um²
=====  =====================  =====================  ==========  =======================

Release 1.1 was frozen at 7,552 um² (66 steps). The goal of release 2.0 is
the 64-step outline, a die of at most 30,485 um², so the budget at freeze is
6,576 um², 12.9% below release 1.1. Every lever is counted against that
budget. The 65-step outline is the fallback if the freeze count stays above
6,576 um².

18.2  Where the area is
-----------------------

The synthesized area of the folded source (release 1.2's function) is given
below by unit, as make area-report counts it. Gates without a unit's name are
given to the units whose registers or ports they feed, shared evenly.

==========  ==========  ==========  ==========  ==========
Unit        Flops       Area        Flop area   Adder cells
==========  ==========  ==========  ==========  ==========
u_fir       2,827       3,496.6     1,032.1     1,573.5
u_horner    1,422       1,170.7     518.7       342.2
u_capture   1,916       1,061.8     697.4       0
u_rotator   832         910.4       303.6       355.3
u_coef      671         359.4       244.4       0.2
others      748         555.0       272.8       53.3
total       8,416       7,553.9     3,069.0     2,324.5
==========  ==========  ==========  ==========  ==========

Areas are in um². The flops include 24 clock gates. The netlist holds 7,848
inverters (356.9 um²), 4,362 of them directly behind a flop, since every
flop of the kit has only a QN output and each register keeps its polarity.

Every unit keeps its number of stages and its carry-save stage boundaries
(section 15.1), because a reduction and a carry-propagate add in one stage
take about 670 ps at SS, and one stage fewer changes the latency. The area
is taken instead from registers on no stage boundary and from the number of
multipliers. Each lever is estimated before it is written and judged by the
locked testbench, equivalence and mutants, since only bit-exact changes are
allowed.

18.3  Levers
------------

Each lever was estimated before it was written and measured by make
area-report after it. The table gives the change of the unit that the lever
touches, in um² at freeze. Block totals move by up to about 35 um² between
syntheses of different RTL even in units that a change does not touch, so
the unit figures are the ones compared.

====  ===============================================  ==========  ==========  ===========
No.   Lever                                            Unit        Estimate    Measured
====  ===============================================  ==========  ==========  ===========
1     One write data register per capture buffer       u_capture   -403        -407.1
      half (256 flops for 1,024), fanned out to its
      four macros
2     Capture address and write enable per half        u_capture   -60         -63.3
3     Output capture positions counted, not delayed    u_capture   -115        -114.0
      (line_position_q, 312 to 24 flops)
4     Even capture sample held in the write bus        u_capture   -34         -33.8
5     Staging words clocked by word, no hold mux       u_coef      -37         -47.8
6     Sample and u delay lines of u_magsq and          u_horner,   -20         -20.5
      u_horner stored in alternating polarity          u_magsq
7     Three real products per complex FIR tap, with    u_fir       -240        -272.1
      the sample sum and difference formed once
7a    Tap sums hI + hQ registered at reload            u_coef      +42         +86.8
8     Both coefficient banks share one write data      u_coef      -46         -48.0
      register pair
9     Capture write buses clock gated, no hold mux     u_capture   -13         -40.7
10    Capture group registers load every cycle         u_capture   none        -20.5
11    Coefficient read registers clock gated by bank   u_coef      -6          -17.4
12    Constant and repeated bits of the FIR stage-2    u_fir       -13         -10.9
      rows and sample line left out
13    Constant bits of the rotator and \|x\|² rows     u_rotator,  -5          -16.4
      left out                                         u_magsq
14    Synthesis bound of 460 ps on the registers       block       none        +45.7
      behind carry-propagate adders
====  ===============================================  ==========  ==========  ===========

The frozen netlist holds 6,560.9 um² of cells at freeze (39,326 cells, 7,303
flops), 993.0 um² (13.1%) below the folded source, and takes the 64-step
outline. Every unit keeps its stages, the bench reads a latency of 27, and
the locked bench, mutants and coverage pass after the last lever.

Lever 7 takes the shared product zI(hI + hQ) into both outputs, so that
yI = zI(hI + hQ) - hQ(zI + zQ) and yQ = zI(hI + hQ) + hI(zQ - zI). The
results equal the four-product sums bit for bit, and a test of the products
against those sums (make fir-product) checks 11,695 outputs at every corner
code. Its saving is smaller than a quarter of the multipliers, since each
output still adds two products' rows, and part of it returns in wider tap
digits and sample lines and in the tap sums of lever 7a.

Synthesis picks the form of each carry-propagate adder from its own delay
estimate. The first layout of the reduced RTL at 64 steps stopped at global
route with setup missed by 88.5 ps on the new sample sum, the FIR output
sums, the tap sums and the Horner quotient, built as ripple chains of up to
18 levels that repair cannot rebuild. Lever 14 bounds those registers for
synthesis alone, which gives carry networks of 9 to 13 levels, and the next
layout read -24.0 ps at global route.

18.4  Scan and spares
---------------------

The scan chains of release 2.0 are stitched after the clock tree in leaf
order (section 14), which is the only stitch of record. It writes the chain
table, takes the spare flops in, and keeps each lane register's link behind
its split buffer, and CI checks the chains, the links and the shift on the
routed layout. The spare clusters are sized from the use that release 1.2
made of them (18 NAND2 functions, 8 NOR2, 2 AO22, 2 AOI22 and 2 INVx4 in
nine clusters). Each of the 44 clusters holds four NAND2, two NOR2, the
other gates of release 1.1 and two spare scan flops, 748 cells in all
(section 11.4). The 88 flops add 40.7 fF of clock pin load at SS, about 1%
of the sinks, and stand in the chains like any other flop.

19  Release 2.1
===============

Release 2.1 adds two clip flags to CAP_STATUS and is made as a metal-only
change on the routed layout of release 2.0, with the spare cells and spare
flops of that release. The CPU computes the coefficients from the two capture
buffers, and a run in which the output clipped does not describe the
amplifier's input. Release 2.0 gives software no way to know this short of
reading all 4,096 output samples, and a stored -32767 does not tell a clip
from a computed value. ID reads 0x44504436 (version 3, FIR_TAPS = 6). Every
other code, the latency of 27 cycles, the rest of the register map, the ports
and the constraints stay those of release 2.0.

19.1  Clip flags
----------------

A component of an output sample is clipped when the clip of section 4.10
changes its arithmetic result, which is when the rounded value
(y + 2^14) >> 15 lies outside [-32767, +32767]. This covers a value above
+32767 or below -32768, which saturates, and a value of exactly -32768. An
output of +32767 or -32767 that was not saturated is not a clip.

clip_i (CAP_STATUS bit 5) is set when an output sample that the current run
writes to the output capture buffer is clipped in I, and clip_q (bit 6) when
one is clipped in Q. The samples that count are exactly those that the output
side writes in the run, which are the outputs of the input samples that the
input side writes (section 7.3). The sample written after a stop decided at an
even position, which completes the pair, counts like any other. The sample
just before the first written sample and the one just after the last do not
count, although both pass the rounding stage next to written samples.

The flags cover every sample written in the run, not only the 4,096 that the
buffer still holds. A run that waits for its frame trigger can last up to a
frame and wrap thousands of times, so the clipped sample may since have been
overwritten. A flag of 0 therefore means that no stored sample clipped, and a
flag of 1 is a clip alarm for the run. When wrapped is 0 every written sample
is still stored, and a 1 then means that a stored sample clipped. A flag that
follows the stored samples needs a count of writes since the last clip, about
13 flops and 40 to 80 gates for each component, and is left to a later
base-layer revision (Sankuru-DPD design review, DR-23).

The flags change at the clk_core edges listed below. Sample n is the sample
captured at in_data by edge n, and m is the last input sample of the run
(Sankuru-DPD interface, section 7.3).

==================================  ============================================
Event                               clip_i and clip_q
==================================  ============================================
Output capture takes sample n       set at edge n + 26 if sample n is written
                                    in the run and clipped, the edge at which
                                    out_sample_q and the lane registers take
                                    the sample
Capture start accepted              cleared at the edge at which the start
                                    takes effect, with wrapped and triggered
Core reset                          0
cfg reset alone                     unchanged
STOPPED                             held until the next start or core reset
Set and clear at one edge           0, since the clear wins
==================================  ============================================

A set and a clear cannot meet at one edge, because a start is accepted only
with the capture line empty, so no written sample is then at the rounding
stage. The last setting edge of a run is m + 26 and capture is STOPPED from
edge m + 29, so a read that sees STOPPED sees the final flags. CAP_STATUS
returns the state held in the cycle in which the read is decided, so a read
decided in the cycle that ends at a setting edge returns the old value, and
the next read returns the new one. A read during RUNNING or DRAINING returns
the flags of the samples written so far.

19.2  Registers and logic
-------------------------

The change adds the four registers below. Each stands on a spare flop of
release 2.0 and is clocked by the ungated clk_core.

=====================  ==========================================================
Register               Next state
=====================  ==========================================================
u_round.saturated_i_q  y_i[23:15] not all equal, in step with r_i
u_round.saturated_q_q  y_q[23:15] not all equal, in step with r_q
u_capture.clip_i_q     NOT rst AND NOT start_accept AND
                       (clip_i_q OR (sample_clip_i AND line_enable_q[24]))
u_capture.clip_q_q     NOT rst AND NOT start_accept AND
                       (clip_q_q OR (sample_clip_q AND line_enable_q[24]))
=====================  ==========================================================

y_i and y_q are the rounded 24-bit sums at the input of dpd_round, and their
bits 23:15 are not all equal when the value saturates. The rounding registers
r_i and r_q hold sat_16 of the sum (section 4.10), so the clip of the sample
at the rounding stage is::

   sample_clip_i = saturated_i_q | (r_i == 16'h8000)
   sample_clip_q = saturated_q_q | (r_q == 16'h8000)

Saturation is known one stage before the -32768 term, so it is carried one
stage in a register in step with the rounding registers. line_enable_q[24] is
the capture enable that travels with the sample down the output capture's
line, at the stage in step with the rounding registers. At the next edge the
sample enters out_sample_q and its enable enters line_enable_q[25], and the
flag is set at that edge. The macro write enables cannot serve as the set
term, because the output capture writes a word of two samples with the odd
sample of each pair, and a term built on them would miss every clip at an
even position (Sankuru-DPD design review, DR-24). rst is the synchronised core
reset and start_accept the accepted capture start of dpd_capture.

The read multiplexer of dpd_ctrl adds (CAP_STATUS decode AND clip_i_q) to bit
5 and (CAP_STATUS decode AND clip_q_q) to bit 6 of the local read data, and
the ID term to bit 4 (section 17.2). The RTL patch of release 2.1 holds the
same registers with the same next-state functions, because equivalence is
proved register by register.

19.3  Clock and scan
--------------------

The four flops are spare scan flops (SDFHx1) of release 2.0, clocked as
ordinary sinks of the ungated clk_core tree. A metal-only change cannot move
a clock pin behind a clock gate, so they are clocked in every cycle, whereas
the rest of the capture logic sits behind the capture gate (section 12.3).
Release 2.0 already clocked them as spares, so the clock power of the block
does not change.

Their clock power is estimated below beside that of the clock gates. The
specification gives no figure for a flop or gate clock pin, so the figures
come from the kit's Liberty view of the LVT cells at TT (0.7 V, 25 C), at an
input transition of 20 ps. The internal energy is that charged to VDD for one
rising and one falling clock edge, in the state that the cell holds, and the
pin energy is C V² for each cycle, which the clock buffer that drives the pin
draws. All figures are estimates.

=========================  ===============  ===============  ===============  ==============
Clock pin                  Pin capacitance  Internal energy  Pin energy       Power at
                                            a cycle          a cycle          1474.56 MHz
=========================  ===============  ===============  ===============  ==============
ICGx1 or ICGx4, enabled    2.27 fF          0.69 fJ          1.11 fJ          2.66 uW
ICGx1 or ICGx4, closed     2.27 fF          0.20 fJ          1.11 fJ          1.93 uW
SDFHx1, one flag flop      0.49 fF          0.63 fJ          0.24 fJ          1.28 uW
SDFHx1, the four flops     1.97 fF          2.51 fJ          0.96 fJ          5.1 uW
=========================  ===============  ===============  ===============  ==============

The four flops draw about as much as two enabled gates, about 0.004% of the
115.6 mW that release 2.0 drew on the workload (run R20). A clock gate in
front of them would save at most this figure.

A flop that the change takes keeps its CLK, SI and SE and its place in its
chain. Its D pin moves off the tie net, and its QN net gains the functional
loads besides the next flop's SI, so the chain table stays that of release
2.0. Because each of these QN nets now drives logic as well, the scan link
check, the scan shift simulation and shift-mode timing run on the ECO layout.
If the equivalence trial does not match a taken spare flop to the register
of the RTL patch, the flop is renamed to the name in the RTL. The ECO then
writes its own chain table with the new names at the same positions, every
scan check of the ECO layout reads that table, and the renamed flops are
listed, with that reason, as exceptions to the frozen-layout check
(Sankuru-DPD design review, DR-25).

19.4  Metal-only change
-----------------------

Release 2.1 is made on the routed release 2.0 layout by the method of
release 1.2 (section 17.3). Every cell of release 2.0, fill and decap
included, keeps its master and its place, and only spare cells and spare
flops of release 2.0 carry the change. The changed nets are routed in a
scratch session in which every other net is held, and their wiring is
spliced into the layout. The masks that the change touches are reported.

The spare script of release 1.2 takes only free gates and connects each new
function to a Y pin, so it gains a flop row (Sankuru-DPD design review,
DR-26). For such a row it moves D off the tie net, joins the new loads to
the flop's existing QN net, which it lists as changed, and leaves CLK, SI and
SE as they are. The spare usage table of the ECO lists every cell taken, with
its cluster, function and net.

The lane registers and their paths to the pins are not touched, and the lane
table is judged again at SS and FF on the ECO layout. Hold at FF cannot be
mended with new cells, and the scan links of the spare flops have only 10 to
12 ps of hold at FF in release 2.0, so each new short path is checked on a
trial layout first.

Release 2.0 is still built and signed off from rtl/ by make. The change is a
patch of the RTL, the reference model and the testbench, applied by make to
a copy in the build folder, and has its own sign-off configuration with the
same locked limits and a frozen-layout check against the routed release 2.0
layout (base layers, ports, pins, pin order, outline, clock tree and the held
layers).

19.5  Masks
-----------

The change may touch at most the eleven masks of release 1.2 (M1 to M6 and
V1 to V5), and fewer where the route allows. The layers are budgeted as
below.

==================  ===================================  ====================================
Layers              Release 1.2 (run R16)                Release 2.1
==================  ===================================  ====================================
M1 to M4, V1 to V3  changed, the new wires               may change
V4, M5, V5, M6      changed where old wires were moved   may change, held where the route
                                                         allows
V6, M7, V7          held                                 held
M8, V8, M9          held (power)                         held (power)
==================  ===================================  ====================================

A route on M1 to M4 that moves no existing wire on M5 or M6 takes seven
masks (M1 to M4 and V1 to V3). Every layer that the change does not touch is
added to the held layers of the frozen-layout check.

19.6  Spare mapping and timing
------------------------------

The functions are mapped onto named spare cells from the release 2.0 netlist
and spare report. The saturation of each component is carried in a spare
flop of the cluster beside its rounding registers (c15 for I, c43 for Q),
where the clip of the sample is also formed from the -32768 detect that
feeds the lane and capture bit 0. The flags sit in cluster c38, beside the
capture control and the line enable, so the enable leg is about 5 um long
and the long leg is the clip of the sample, which crosses about 120 um of
the middle band from x = 191 to 94 um behind a spare BUFx4f. The read bits
take clusters c19 and c20 beside the read data registers of dpd_ctrl.

Every source net of the change was chosen with no wiring on M7, since its
wiring is routed again in the change. The clear term of the existing
triggered flag and the old term of read bit 4 run on M7, so the flags build
their own clear term from the not-in-reset net and the inverted start, and
bit 4 takes its new term behind its hold cell.

19.7  Spare cells taken
-----------------------

The spare cells that release 2.1 takes are listed below by cluster, with
the register-to-register legs that they carry. Setup at SS and hold at FF
are the worst figures through the cluster's cells on the trial layout (run
R22, extracted parasitics, one corner a session).

=======  ==============================  ============================  ==========  ==========
Cluster  Cells taken                     Function                      Setup SS    Hold FF
=======  ==============================  ============================  ==========  ==========
c15      flop_0, nand2x1_0, nor2x1_0,    saturated_i_q; clip of the    +159.6 ps   +88.4 ps
         nor2x2_0, invx1_0, bufx4f_0     I sample, driven to c38
c43      flop_0, nand2x1_0, nor2x1_0,    saturated_q_q; clip of the    +128.6 ps   +76.1 ps
         nor2x2_0, invx1_0, bufx4f_0     Q sample, driven to c38
c38      flop_0, flop_1, nor2x1_0,       clip_i_q, clip_q_q; set       +128.6 ps   +44.1 ps
         nor2x2_0, invx1_0, invx2_0,     terms, clear term, next
         nand2x1_0, aoi21x1_0,           state of clip_i_q
         aoi22x1_0
c19      aoi21x1_0, aoi22x1_0,           next state of clip_q_q;       +128.6 ps   +36.2 ps
         nand2x1_0, nor2x1_0, nor2x2_0,  CAP_STATUS decode; read
         invx2_0                         bit 5
c20      nor2x1_0, ao22x1_0, nor2x2_0,   read bit 6; read bit 4 (ID)   +196.7 ps   +68.4 ps
         invx2_0
=======  ==============================  ============================  ==========  ==========

The change takes four of the 88 spare flops and 27 of the 616 spare gates.
Each cluster keeps its tie cell, so the clusters that give up cells keep
the rest for a later change.

20  Release 3.0
===============

Release 3.0 is the 1966.08 MHz speed grade of the block, for radios whose
wider carriers need four samples for each fronthaul sample. clk_core runs at
1966.08 MHz (508.626 ps) and clk_cfg at 983.04 MHz (1,017.252 ps), still
synchronous 1:2 and timed both ways (section 3). Every other target of the
specification stands as an absolute figure (section 16). The grade is built
and signed off as its own level, dpd_top_1966, whose sign-off configuration
includes its locked limits. The 1474.56 MHz grade keeps the levels dpd_top
and dpd_top_eco and their locked limits.

20.1  Function and pipeline
---------------------------

The change of release 2.1 (section 19) is folded into the source, the
reference model and the testbench. ID reads 0x44504446 (version 4), the
latency stays 27 cycles, and every code, the register map and the ports are
those of release 2.1. The testbench of release 2.1 is the locked testbench of
the grade, and it takes ID, the latency, the clock period and the reset
lengths from the constants of the reference model.

At 1966.08 MHz release 2.1 missed setup at placement by 110.9 ps, and by
60.9 ps after repair, with 948 failing endpoints in the rotator, the capture
readback, the FIR, the Horner evaluator, the sine table and the magnitude
squared (run R28a). Each miss lay in the first stage of a multiplier or a
table, or in the add and saturation stage of the magnitude squared, the
first gain multiply-add and the rotation, and the next stage had slack. The
cuts of section 5.1 move register boundaries inside these units and add no
stage to the sample path, so every register at a unit's boundary holds the
value that it held before. The capture readback gains a stage, so a capture
read is answered one clk_core cycle later (Sankuru-DPD interface, section
7.3). The RTL was frozen at commit ca602f8 with 42,901 cells, 8,969 flops and
7,342.2 um² at freeze, which gives the 66-step outline of section 11.1.

20.2  Threshold voltages
------------------------

SLVT is taken only where a path still misses after LVT and RVT sizing, and
its share is reported at every stage. The threshold voltages that each stage
may use are listed below.

=================================  ============================================================
Stage                              Threshold voltages
=================================  ============================================================
Synthesis                          LVT and RVT
Placement and its repair           LVT and RVT
Clock trees                        LVT and RVT, but the lane registers, lane inverters, lane
                                   output buffers and lane clock delay cells, which are SLVT
                                   by name (section 9)
Setup repair after the tree, on    LVT and RVT, then a second pass on the endpoints that still
global routes and in the ECO       miss with SLVT open to logic cells. Flops, clock gates and
                                   delay cells stay LVT or RVT
Hold repair                        LVT and RVT delay cells
=================================  ============================================================

The lane cells are SLVT because OCV takes 10% of their delay from the
window, and with LVT cells the SS margin of the window would fall from about
5 ps to about 2 ps on each side (Sankuru-DPD design review, DR-30). The plan
is at most 20% of the cells. A share between 20% and the cap of 32% is taken
only with its reason written in the run record. make slvt-share counts the
cells of each stage as lane cluster, flops, clock cells, hold cells, buffers
and gates, and fails on SLVT on a flop, clock or hold cell outside the lane
cluster and on a share above 20%. On the layout of run R32b the share was 0%
through placement, 18.8% after the tree, 16.5% on global routes and 16.4%
final (8,293 cells), with every lane cell SLVT and no flop, clock or hold
cell.

The plan replaces the free choice of the study, in which synthesis mapped
28.3% of the cells to SLVT and the repair passes of global placement then
moved 9,930 cells off it, to 12.7% (run R28a), so the share followed no
plan. SLVT also shortens hold paths at FF, which is a further reason to keep
it to the paths that need it.

20.3  Timing aim of the flow
----------------------------

The layout flow repairs against its own timing aim, which adds a crosstalk
estimate and a factor on late data to the constraints, as the notes of the
tools folder describe. The aim is pessimistic by design, so that repair
stays ahead of the clock tree and routing. On the routed six-tap layout it
read 14 ps of setup slack where the constraints alone read 78 ps.

At 1966.08 MHz the aim read release 2.1's placement at -377.6 ps against
-110.9 ps by the constraints (run R28a). Of the 266.7 ps between the two,
236.6 ps came from the crosstalk estimate on the slow edges of long placed
nets that repair had not yet sharpened. Until the clock tree is built the
aim therefore takes a coupling factor of 1.25 (PLACE_AIM_COUPLING). A
placement on the floorplan of R28a with that factor (commit cd41a6b) read
-232.5 ps by the aim against -147.4 ps by the constraints, a margin of about
85 ps, and its repair ended at -53.8 ps (TNS -9,207 ps) by the constraints,
against R28a's -60.9 ps (TNS -16,541 ps). On the grade's first layout the
full estimate after the tree still read about 50 ps below the constraints,
and repair took SLVT to 24.5% of the cells chasing it (run R32a), so the aim
takes 1.25 after the tree as well (ROUTE_AIM_COUPLING). With it the layout
of run R32b read +2.5 ps by the aim after the tree, where the constraints
alone read +4.9 ps and every datapath unit +48 ps or more, and sign-off read
the routed layout at +5.1 ps. The stage judgement of section 15.1 is made
with the constraints and the added uncertainty, not with the aim.

20.4  Hold cells
----------------

Release 2.0 held 1,433 hold cells at flop D pins and 1,109 at SRAM pins (run
R20), and release 2.1 kept its layout. The faster cells and the added
registers of the grade shorten hold paths. make hold-report counts the hold
cells of every layout of the grade by the kind of pin that each chain ends
at (scan SI, flop D, macro pin, output port), with the flop D pins by unit
and register, and the run records give the counts. The SRAM pins' share is
set by the arrival of each gated macro clock against the registers that
write the macro, so it is taken at that cause in the clock tree. The
capture macros' lead of section 12.5 lengthens hold into them.

The routed layout of release 3.0 holds the hold cells below (make
hold-report, run R32b).

=================  ======  =========  ======================================
Endpoint class     Cells   Area       Release 2.1
=================  ======  =========  ======================================
Flop D pin         767     48.8 um²   1,433
Scan SI pin        158     9.6 um²    274
SRAM pin           722     43.1 um²   1,109
Output port        0       0          0
Other or several   46      3.6 um²
=================  ======  =========  ======================================

Of the 722 at SRAM pins, 509 stand on the capture write data. The macro
needs 50 ps of hold at FF on its inputs, more than the capture macros'
lead of about 23 ps there.

20.5  Power
-----------

Power at TT on the bench workload is estimated at 135.9 to 145.0 mW with the
4 mW SRAM figure of the 1474.56 MHz limits, scaled from release 2.1's
115.6 mW (run R23) with the clock and with the placed area or the flop count
(run R28). With the grade's figure of 5.34 mW for each of the 18 macros the
estimate is about 160 to 169 mW. These are estimates. The goal of 135 mW was
set for 1474.56 MHz and does not apply to the grade.

The project's power goal for release 3.0 was set from the placed figure at
TT on the workload. make place-power moves the register activity of the
bench's workload onto the flops of a placed or routed netlist by the
register record of synthesis, lets the timer propagate the rest, and adds
the SRAMs' 5.34 mW each. Every register bit of the record is matched or
listed with its reason (24 bits that synthesis removed as unread, and the
96 spare flops), and a bit that is neither fails the estimate. The timer
propagates activity as if the inputs of each cell were independent, so the
outputs of the full adders in the carry-save trees read 1.76 toggles per
cycle where the workload's gate-level simulation gives 0.38, and the logic
on propagated nets reads 56.4 mW against sign-off's 24.4 mW on release
3.0's routed layout (run R36). The estimate read that layout at 200.1 mW and its
placement at 188.2 mW, where sign-off read 162.6 mW, 101.4 mW of it in the
SRAMs and 8.5 mW in the clock tree. The goal is at most 170 mW, the top of
the estimate's band above, and is kept from then on.

20.6  Builds
------------

make builds and signs off release 3.0 from the source as the level
dpd_top_1966, in both modes. Its layout carries spare cells and spare flops
as in release 2.0, and its scan chains are stitched after the clock tree.
Every check of the project (lane table at both corners, clock report, SRAM
paths, equivalence, reset and scan simulation, coverage, mutants, the
abstract check and DRC windows of its die) runs on its layout, and its
sign-off has its own record in the runs.

Releases 2.0 and 2.1 stay buildable from their release commits, 7b8cea7 and
27c45c5. At those commits sign-off's lock check now fails on the testbench
and on the grade's limits file alone, as it fails on the testbench alone for
releases 1.0 to 1.2.

21  Release 3.1
===============

Release 3.1 is the next all-layer revision of the 1966.08 MHz grade. Sixteen
copies a chip make area the cost driver, and release 3.0 takes 32,360.6 um²
(66 row steps) where release 2.x takes 30,485.0 um² (64 steps). Release 3.1
keeps release 3.0's function, ports, pin sides, clocks, modes, limits and
every constraint but the exception of section 21.1, recovers standard-cell
area, is frozen again and takes the 65-step outline by the rule of section
11.1. The level stays dpd_top_1966, with its locked testbench and limits.
ID stays 0x44504446 (version 4), because the function does not change: the
latency of 27 cycles, every code, the register map and every bus answer to
the clk_core cycle, the capture read's included, are those of release 3.0.

21.1  Capture read
------------------

Release 3.0 read a capture buffer through three register stages: each
macro's selected half word beside the macro (macro_word_q, 16 x 32 flops),
one macro of each group (group_data_q, 4 x 32) and one group into the read
register (select_data_q, 32). Release 3.1 keeps only select_data_q. The
macro's rd_out passes the half select and a 16-to-1 macro select into it as
a two-cycle path. The stages of an accepted read whose macro is clocked at
rising edge e of clk_core are listed below.

=====  =================================================  =================================================
Edge   Release 3.0                                        Release 3.1
=====  =================================================  =================================================
e - 1  read accepted, the macro's chip enable and the     read accepted, the macro's chip enable,
       selects load                                       read_half_q and read_macro_q load
e      macro clocked, rd_out follows                      macro clocked, rd_out follows
e + 1  half word into macro_word_q                        none, first cycle of the path
e + 2  one macro a group into group_data_q                select_data_q loads
e + 3  one group into select_data_q, done                 done
=====  =================================================  =================================================

select_data_q takes its clock from a gate of its own (u_read_gate), which
the valid chain enables (word_valid_q) for the edge e + 2 only. The load
enable is a one-cycle path to that one gate, so the 32 flops, which the
placer spreads towards the macros, need no enable net. The valid chain and
done are those of release 3.0, so the word and done reach the control unit
after edge e + 3 in both releases and the bus answers in the same cycle
(Sankuru-DPD interface, section 7.3). The change removes 665 flops
(macro_word_q, group_data_q and their staged selects).

The path holds its start values for both cycles. A macro's rd_out holds the
word of its last access until its next chip enable (section 10.1), and a
capture buffer is read only while capture is STOPPED, with no pair being
filled and every chip enable low, so no capture macro is clocked between the
access and the load. The half select (read_half_q) and the one-hot macro
select (read_macro_q) load with the accepted read and hold until the next
one, and the control unit issues one request at a time. At SS two periods
less 20 ps of uncertainty, 364 ps of derated access, the setup and the
clock terms leave about 570 to 590 ps for the selects and about 185 um of
wire from the farthest macro, so two cycles suffice. In one cycle the
selects, whose one source fans out to the 16 pin channels and back, would
take about 500 ps against about 430 ps (Sankuru-DPD design review, DR-32).

The functional constraints therefore carry a multicycle exception, 2 for
setup and 1 for hold, from every start point of the path to the data pins
of select_data_q only. The start points are the clock pins of the 16
capture macros and of the half and macro select registers. The load enable
from the valid chain stays a one-cycle path. The shift constraints need no
exception, since a shift cycle is 10 ns.

The exception rests on the RTL assertion read_multicycle_check in
dpd_capture, which runs in every testbench run and which synthesis leaves
out. It checks func mode only (scan_en at 0). scan_en opens every clock
gate, so in shift the read register and the macros are clocked in every
cycle and then hold shifted state, and a cycle with scan_en at 1 turns the
check off until the next core reset. It keeps its own copy of each read
access, taken at the macro pins (chip enable without write enable), and
asserts in every func cycle after reset that no capture macro has a chip enable and no select changes in the two
cycles of the path (path_quiet), that select_data_q loads at the second
edge after the access (load_cycle), and that it changes at no other edge
(load_only). A load one edge early is invisible to a simulation or a proof
without delays, since rd_out already holds the word, so the assertion is
its guard.
make capture-early-load-case plants that load in a copy of the RTL and
passes only when the locked testbench fails on the assertion. make
shift-entry enters shift mode after a capture read and returns through both
resets: the assertion must stay quiet in shift, and must stop a load one
edge early after the return.

The worst paths into select_data_q are listed below by start point class,
in ps. The placed figures are the placement judge's setup on the RTL of
lever 1, with the 32 ps margin and the exception applied, on the 66-step
outline and before the read register took its own clock gate (run R38).
The routed figures come from the SRAM paths check of release 3.1's layout
and, for the valid chain into u_read_gate, from the same scripts run on
that layout (run R40).

=====================================  ==============  ==============  ==============
Start point class                      Setup, placed   Setup at SS,    Hold at FF,
                                       judge (R38)     routed (R40)    routed (R40)
=====================================  ==============  ==============  ==============
Capture macro clock pins (two cycles)  +160.4          +218.7          +135.9
Half and macro select registers (two   +171.9          +263.3          +88.6
cycles)
Valid chain into u_read_gate (one      +111.6          +181.2          +115.0
cycle)
=====================================  ==============  ==============  ==============

21.2  Area levers
-----------------

The baseline is release 3.0's RTL (305f324) synthesized with today's
settings, LVT and RVT only since fcb5686 and the input unit of f2d0f9e. make
area-report gives 7,398.4 um² in 43,172 cells and 8,929 flops, as does the
floorplan log of its release build, against 7,342.2 um² at the freeze of
ca602f8 (Sankuru-DPD design review, DR-34). The 65-step outline needs less
than 7,176.1 um² at freeze (section 18.1), and the count must lie below
that by more than the synthesis noise of about 35 um² (section 18.3), so
below 7,141.1 um².

Release 2.1's folded RTL (4845b4c) gives 7,307 flops with the same
settings. Release 3.0 added 1,622 flops, of which 514 are the capture
readback and 1,108 the datapath cuts, which timing needs (Sankuru-DPD
design review, DR-35). The levers of release 3.1 are listed below with the
flops that each removes (run R38).

====  ===============================================  ==========  =====
No.   Lever                                            Unit        Flops
====  ===============================================  ==========  =====
1     Capture read as a two-cycle path into one        u_capture   -665
      read register (section 21.1)
2     Multiply-add stage 2 keeps the carry of the      u_horner    -95
      columns below the rounding point (five)
2     FIR stage 5 keeps the carry of the columns       u_fir       -46
      below bit 15
2     Magnitude squared stage 2 keeps the carry of     u_magsq     -17
      the columns below bit 13
2     Rotator stage 2 keeps the carry of the           u_rotator   -36
      columns below bit 15
3     FIR stage 3 registers no column that the tree    u_fir       -34
      leaves constant
====  ===============================================  ==========  =====

Lever 2 moves a cut that registers a wide carry-save pair to the narrower
point of the same stage. The columns below the point from which the next
stage keeps its bits reach that stage only through their carry, so they are
added in the stage that registered them and one carry bit is kept. The FIR
adds its last pair from the lowest column at which both rows can be set,
found at elaboration from the tree's constant columns: column 3 at 3, 4 and
6 taps, column 2 at 2 and 5 taps. Below that column at most one row is set,
so nothing carries out of it, and the rounding of section 4.10 is exact at
every value of FIR_TAPS. Synthesis
bounds the new carry registers at 290 ps like the other adder registers
(section 5.1), because without the bound it built them as ripple chains
that missed at placement. Lever 3 leaves out the columns of the FIR's
stage-3 rows that the tree leaves constant, found at elaboration from the
rows' set columns. Every lever keeps every output bit of its unit in every
cycle, and every unit keeps its stages.

The RTL was frozen at commit e0b56b3 with 41,416 cells, 8,036 flops and
7,000.3 um² at freeze, 175.8 um² below the 65-step threshold and 398.1 um²
(5.4%) below the baseline. Each lever was judged at placement with make
judge (section 5.1), and both its freeze count and its placed cell area are
given in run R38. The placed saving is smaller than the saving at freeze.
At global route on 65 steps the frozen RTL took 8,006.7 um² of cells
against 8,178.6 um² for release 3.0 at the same stage, 172 um², because
timed global placement sizes about 3,500 flops up on the frozen netlist,
about half of which global route sizes down again (run R38). The routed
layout of release 3.1 holds 7,850.7 um² of cells against 8,184.5 um² for
release 3.0 (run R33), 333.8 um² less, where the freeze counts differ by
398.1 um² (7,000.3 against 7,398.4 um²). Its die of 31,415.8 um² is
944.8 um² (2.9%) below release 3.0's 32,360.6 um² (run R40).

21.3  Proofs
------------

Release 3.1's RTL is proved equal to release 3.0's (305f324) at the block's
outputs in every cycle after reset, unit by unit where a unit changed, with
the miter of run R34 and one change in its SRAM model. A macro's read word
takes a new free value only after an edge with its chip enable high, a read
or a write, and holds it otherwise. That is the property on which the
two-cycle read rests, and the proofs state it as their assumption. With the
free word of run R34, which may change in every cycle, the capture unit
must differ, since release 3.0 samples rd_out one edge after the access and
release 3.1 two edges after (Sankuru-DPD design review, DR-33). The capture
unit is compared at its read answer and the block at its outputs.

The random comparison of the two RTLs compares every output in every cycle,
the read channel included. Its directed cases place the capture unit's
reset in each cycle of an accepted capture read. Run R37 gives the proofs,
the trace of the free model and the results of the comparison.

21.4  Outline and layout
------------------------

The freeze count gives 65 row steps (section 11.1), a core of
210.60 x 140.40 um and a die of 217.08 x 144.72 um (31,415.8 um²), at 66.4%
at freeze. The macro rows, pin channels, middle band and pin sides of
section 11.2 are kept on the smaller outline, and placed utilization rises
to about 70%, so global route of the whole die is read before detailed
routing. The pins are listed in Sankuru-DPD integration notes, section 16.
Release 3.1 is not a drop-in for a release 3.0 slot.

The project's sign-off configuration of the grade carries two goals for
release 3.1, set before its first layout: a die of at most 31,415.82 um²
and at most 162.6 mW at TT on the workload, which is release 3.0's routed
figure (run R33). The locked ceiling of 32,360.61 um² stays.

The clock trees, scan stitched after the tree in 16 chains, spare cells
with spare flops, the SLVT plan of section 20.2 and the hold report by
endpoint class are those of release 3.0. The clock pins of the capture
macros and the coefficient banks are built 25 ps ahead of the register mean
at SS, and the capture feeds take a branch of their own (section 12.5). The
input unit's registers must take a clock at the mean arrival of clk_core at
SS and at FF, against which the west port budget is referenced, so that the
300 ps input budget at SS and hold at FF both hold.

The routed layout of release 3.1 (run R40) is listed below against the
targets. Its worst setup and hold slacks lie on the lane outputs, and the
register paths are given beside them.

==============================  ========================  ==========================================
Figure                          Target                    Release 3.1 (run R40)
==============================  ========================  ==========================================
Setup slack at SS               at least 0                +4.3 ps (lanes), +11.3 ps on register
                                                          paths
Hold slack                      at least 0 at SS and FF   +5.4 ps (lanes at SS), on register paths
                                                          +31.0 ps func SS, +8.4 ps func FF,
                                                          +9.0 ps shift FF
clk_core skew                   at most 60 ps with the    39.9 ps SS, 27.7 ps FF with the SRAM
                                SRAM pins                 pins (clock report), 23.2 ps by
                                                          sign-off
clk_core insertion              at most 380 ps            217.7 ps SS, 125.5 ps FF
West input registers            at the mean arrival       +2.0 ps SS, +3.8 ps FF (sign-off's port
                                                          skew)
DAC lanes                       ±30 ps at the pins,       every pin inside its window at SS and
                                lanes within 120 ps       FF, lanes within 4.1 ps SS, 1.4 ps FF
Power at TT on the workload     at most 162.6 mW          160.9 mW, of which 101.5 mW SRAMs,
                                                          8.6 mW clock, 2.4 mW leakage
Static IR drop                  3% a rail                 0.67% (4.70 mV) VSS, 0.59% (4.14 mV)
                                                          VDD
SLVT                            at most 32%, plan 20%     3.6% (1,738 cells)
Die                             at most 31,415.82 um²     31,415.8 um²
==============================  ========================  ==========================================

SLVT follows the plan of section 20.2 at every stage. The share is 0
through synthesis and placement, 0.3% after the tree (the 128 lane cells)
and 3.6% routed, with 216 buffers and 1,394 gates besides the lane cells
and no flop, clock cell or hold cell (make slvt-share).

The hold cells of the routed layout are listed below by endpoint class
(make hold-report) beside release 3.0's of section 20.4.

=================  =================  =================
Endpoint class     Release 3.0        Release 3.1
                   (run R32b)         (run R40)
=================  =================  =================
Flop D pin         767, 48.8 um²      492, 31.8 um²
Scan SI pin        158, 9.6 um²       184, 10.9 um²
SRAM pin           722, 43.1 um²      699, 48.6 um²
Output port        0                  0
Other or several   46, 3.6 um²        34, 2.8 um²
Total              1,693, 105.1 um²   1,409, 94.1 um²
=================  =================  =================

Of the 699 at SRAM pins, 508 stand on the capture write data, against 509
in release 3.0.

The other checks of the project passed on the same layout (run R40). The
abstract check compared 1,016 figures at SS and FF with a largest difference
of 15.5 ps. The testbench covers 99.34% of the lines and 99.14% of the
branches, and it catches 30 of 30 mutants and 20 of 20 control mutants. The
equivalence recipe proved the routed netlist equal to the RTL with scan_en
at 0, and the 16 scan chains have 8,144 links (section 14).

21.5  Builds
------------

make builds and signs off release 3.1 from the source as the level
dpd_top_1966, in both modes, with every check of the project on its layout
as for release 3.0 (section 20.6). Release 3.0 stays buildable and signs off
from its release commit, 305f324, because the lock does not change.

Release 3.1 is commit 9c8a9a8. Its layout was signed off by the recorded
run R40 (SIGNOFF PASS dpd_top_1966, 28 items passed), and run R41 rebuilds
it from a fresh clone.
