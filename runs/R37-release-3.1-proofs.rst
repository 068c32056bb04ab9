.. ----------------------------------------------------------------------------
.. R37-release-3.1-proofs.rst : release 3.1's RTL against release 3.0's
.. ----------------------------------------------------------------------------

===================================================
R37  Release 3.1's RTL proved against release 3.0's
===================================================

Release 3.1 reads the capture buffer as a two-cycle path: rd_out passes the
half select and the 16-to-1 macro select into select_data_q, which loads at
the second edge after the macro's edge through a clock gate of its own,
where release 3.0 registered the half word beside each macro one edge
after it. The datapath cuts move carry registers of the multiply-add, the
magnitude squared, the rotator and the filter, and drop filter registers
that the tree leaves constant. All are proved equal to release 3.0
(305f324) with the miter and the equivalence recipe of run R34, unit by
unit and then for the block at its outputs. Everything below ran from the
files of d564ae5, whose RTL is that of main at 12e3aa5 (the frozen RTL
of e0b56b3 with the read register's gate of ef07f4c), but for the free
model's search, which ran on the capture RTL of a9aef8e from the files of
5d369f0, and the planted cases named below.

SRAM model
==========

The proofs of run R34 gave both copies one free read word per macro in
every cycle. With that model the capture unit of release 3.1 differs from
release 3.0's, as expected. make retiming-proof-free-capture found the
trace at step 69 of the bounded search (890 s): after the 64-cycle reset a
read is accepted at step 63, macro 0 is accessed at the edge after step 64,
release 3.0 registers its half word at the edge after step 65 and release
3.1 loads select_data_q at the edge after step 66, and the free word
changes between the two. At the done of the read (step 68) the reference
answers 0x80000000 and release 3.1 0x00000000.

The proofs of release 3.1 therefore take the holding model as their
assumption: a macro's read word takes a new free value only after an edge
with its chip enable high, a read or a write, and holds it otherwise. It is
what the multicycle read rests on, because rd_out holds between accesses
and a capture buffer is read only while the capture is stopped, so no
macro is accessed between the read access and the load. The block proof
below shows the second part instead of assuming it.

Proofs
======

The capture unit is compared at its read answer: rdata at the done of a
read and of a refused request, and done, error and every other output in
every cycle. Its proof assumes one request at a time, as the control unit
gives them. The block proof constrains no input: the bridge, the control,
coefficient and capture units are in full, clk_cfg is an enable of every
other clk_core edge in either phase, both resets are free after their first
run of at least their minimum, and the datapath units are shared black
boxes. Their files are checked equal to release 3.0's, but for the units
proved on their own, whose outputs equal the reference's from their depth
(at most 12 cycles) or their reset on, inside the block's first reset.
The induction proofs are k-induction of SymbiYosys
with yices at depth 8 (make retiming-proofs), the free model's run a
bounded search to depth 80, and the equivalence checker's proofs (make
retiming-equivalence, "checker" below) add to the claim against the
reference a proof of the unit's netlist against its own RTL. The results
follow.

==============================  =================================  =============
Proof                           Outcome                            Time
==============================  =================================  =============
capture unit, holding model     proved                             12.4 s
multiply-add, 4 parameter sets  proved                             4.7 to 6.7 s
magnitude squared               proved                             5.4 s
filter, checker                 proved after a 64-cycle reset      23.4 + 16.2 s
rotator, checker                proved 12 cycles from any state    16.3 + 5.9 s
block at its outputs            proved                             353 s
capture unit, free model        trace at step 69 of 80             890 s
==============================  =================================  =============

The block's induction needed the facts of proofs/block_read_answer.sv,
each itself proved: the resets pass their synchronizers, the capture line
is empty while stopped, one read at most is in flight and no macro is
accessed between its access and the load, and the bridge and the control
unit agree on the kind of a transfer. The answer of a capture write
carries the read register's stale word, which may differ between the
releases after a read cut by a core reset, but the bridge answers writes
with zero, so that word is kept out of the register claim. The RTL
assertion read_multicycle_check is not part of the proofs (synthesis
leaves it out); the comparison below runs it.

make retiming-proofs RETIMING_REFERENCE=b8e09d1 repeats run R34. With
the miter of db94632 and release 3.0's RTL it proved the input unit in
1.0 s, the magnitude squared in 5.6 s and the capture unit in 7.9 s; the
other units of run R34 were not repeated.

Random comparison
=================

make compare now compares every output in every cycle, the read channel
included, since release 3.1 answers a capture read in release 3.0's cycle.
Its read reset cases fill both capture buffers, then place the capture
unit's reset k cycles after an accepted read, from the delays that a read
and a reset alone show (the read is accepted 5 clk_core cycles after the
transfer starts and done 5 cycles later, and the reset reaches the unit 5
cycles after the pin), and check k in the unit. The cases go on until one
is answered with the word. The results follow.

=====  =====================  ==============  ==========
k      done of the read       bus answer      mismatches
=====  =====================  ==============  ==========
0      none                   SLVERR          0
1      none                   SLVERR          0
2      none                   SLVERR          0
3      none                   SLVERR          0
4      none                   SLVERR          0
5      cycle 5, in reset      SLVERR          0
6      cycle 5                SLVERR          0
7      cycle 5                OKAY, the word  0
=====  =====================  ==============  ==========

A read and a status read follow each case, and 200,000 cycles of random
traffic the last. Seeds 1 to 4 then ran 2 million clk_core cycles each
(about 120,000 transfers, 9,000 capture reads and 21 to 37 core resets a
seed), all passing in 52 to 64 s. The capture read takes the same number
of clk_cfg cycles in both releases in every transfer. The simulator runs
the RTL assertion read_multicycle_check in release 3.1's copy, and no run
raised it.

Planted cases
=============

Four faults were planted in copies of the RTL: the half select of the
new read path inverted (tests/cases/retiming_fault_capture_read.patch),
the control unit keeping a capture answer through its reset
(tests/cases/compare_read_reset_fault.patch), one bit of the magnitude
squared (tests/cases/retiming_fault_magsq.patch), and select_data_q loaded
one edge early (tests/cases/capture_early_load.patch). Each check failed
as required. The capture unit's case ran from the files of 5d369f0 and the
block's and the early load on the RTL of 7b03883, all with the capture
read of a9aef8e; the others ran on the final RTL. The results follow.

=============================  ==============================================
Check and fault                Result
=============================  ==============================================
capture unit, half select      bounded search with the holding model: trace
                               at step 69 (1,061 s)
block, half select             not proved (sby exit 4, 382 s): the
                               induction's trace is a read answered
                               0x80000000 by the reference and 0x00000000
                               by the faulty copy
read reset cases, answer kept  cases 5 and 6 fail with 517 mismatches each,
through reset                  the others pass
random comparison, magnitude   dac_data mismatches
squared
magnitude squared, one bit     induction miter's bounded search: trace at
                               step 8; equivalence checker: not equivalent
                               (3.6 s)
read reset cases, early load   every output equal, as in any simulation
                               without delays, and the run fails on
                               read_multicycle_check (load_cycle)
=============================  ==============================================

On the release RTL
==================

The free read word's search and the capture unit's planted half select
ran again on the release RTL, with the read register's own clock gate,
from the files of 133bad7: make retiming-proof-free-capture found its
trace at step 69 (725 s), and make retiming-proof-case-capture found the
fault's trace at step 69 (919 s). The block's planted case was not run
again. From the files of 37f6920 on main, make -j3 retiming-proofs proved
the capture unit, the four multiply-add sets, the magnitude squared and
the block again (the block in 222 s).

Not run here
============

On the cut RTL of a branch that also moved the rotator's delay of cosine
and sine into the sine table as a delay of the phase (left out of release
3.1), the sine table and the rotator were proved as one pair by the
equivalence checker (48.6 s and 8.2 s), and the pair's induction at depth
20 gave no answer in 1,202 s. The wrapper of that pair is not kept. Reset
simulation, scan simulation and the equivalence recipe on release 3.1's
netlist, mutants and coverage run with the layout and at sign-off.

Correction of 2026-12-26
========================

The filter's row above was proved at dpd_fir's default of five taps, since
the recipe passed no parameter to a unit, and not at the six that the
block builds. The block proof covers the filter at six taps inside
dpd_top. Run R45 proved release 3.2's FIR equal to release 3.0's at six
taps, with the recipe that passes the built FIR_TAPS.
