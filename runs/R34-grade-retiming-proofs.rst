.. ----------------------------------------------------------------------------
.. R34-grade-retiming-proofs.rst : the grade's RTL against release 2.1's
.. ----------------------------------------------------------------------------

===================================================
R34  The grade's RTL proved against release 2.1's
===================================================

The pipeline cuts move registers inside each unit, so the grade's RTL is
compared with release 2.1's function at the outputs of each unit, in every
cycle after reset, and not register by register. The reference is the
folded RTL of commit b8e09d1 (release 2.1's change with ID version 4). The
proofs and the comparison ran on the RTL of 3382f7f, which equals the frozen
RTL of ca602f8; the input unit, changed after freeze in f2d0f9e, was proved
on ff90fd2. Each target below takes the grade's RTL from RETIMING_RTL_DIR
(rtl/ by default).

Proofs
======

The miter of make retiming-proofs holds both copies of a unit with the same
inputs and asserts every output equal after the first 64-cycle reset, or,
for a unit without a reset, 8 cycles from any state; registers that keep
their name start equal. SymbiYosys proves it by k-induction with yices at
depth 8. The recipe of make retiming-equivalence gives the equivalence
checker the unit's netlist against the reference RTL and against its own
RTL. The results follow.

==========================  ==============================  ==============================
Unit                        k-induction (make               equivalence checker (make
                            retiming-proofs)                retiming-equivalence)
==========================  ==============================  ==============================
dpd_input                   proved, 1 s                     not run
dpd_magsq                   proved, 8.0 s                   proved, 16.2 s + 5.6 s
dpd_sincos                  proved, 8.6 s                   proved, 18.0 s + 3.8 s
dpd_mac, four parameter     proved, 6.1 to 15.5 s each      not run
sets of dpd_horner
dpd_capture                 proved, 13.1 s, read aligned    not run
dpd_rotator                 no answer in 10 min, stopped    proved, 22.7 s + 7.2 s
dpd_fir                     no answer in 5 min, stopped     proved, 156.5 s + 17.8 s
dpd_horner as a whole       no answer in 10 min, stopped    no answer, 1,651 s of 1,800 s
==========================  ==============================  ==============================

The capture unit's read answers exactly one clk_core cycle after the
reference's and carries the reference's word; its done and rdata are
compared by proofs/capture_read_alignment.sv wherever the control unit
takes them, and every other output in every cycle. The proof assumes one
request at a time, the next only after the unit's done, as dpd_ctrl gives
them. The Horner evaluator's own RTL is unchanged and its five
multiply-adds are proved one by one; the whole unit is left to the bench
and the comparison below.

Planted one-bit faults: in the magnitude squared the bounded search finds
a trace at step 8 (6.4 s) and the checker ends not equivalent; the capture
unit's half select inverted gives a trace at step 69 (316 s).

Random comparison
=================

make compare runs both whole blocks side by side, the reference with its
module names prefixed, on random samples with full-scale corners, coefficient
sets and single words, swaps and cancels, capture control, post writes,
capture reads, transfers at any address and with partial strobes, and core
and configuration resets, and compares every output in every cycle; the
read channel, arready and bresp are compared at the response while a
capture read is answered. Seeds 1 to 3 ran 43 million clk_core cycles on
37bbe5e, seed 4 ran 20 million cycles (1,207,764 transfers, 91,831 capture
reads) on 3382f7f, and seed 1 ran 2 million cycles (121,094 transfers,
8,914 capture reads, 32 core and 22 configuration resets) on the RTL of
ff90fd2 with the changed input unit; each passed. About 65% of the capture reads were
answered one clk_cfg cycle later than the reference's, the rest in the same
cycle. The planted magnitude-squared fault fails the comparison with
dac_data mismatches.

Mutants and coverage
====================

``signoff run signoff/dpd_top_1966.toml --only mutants,coverage`` on the
grade's RTL caught 30 of 30 mutants and 20 of 20 in control, with no
survivor, so no extra bench was needed. Coverage was 99.32% of lines and
99.13% of branches; the four points not reached are an else branch and a
line of dpd_axi.sv and two case defaults in dpd_capture.sv and dpd_coef.sv.
make mutant-cases plants release 2.1's five survivors of R25 in rtl/, and
the locked bench fails on each with its test's message. Of the proofs that
four mutants change no output, the model checker again proved
capture_out_position (induction, 125 s), coef_load (PDR, 637 s) and
coef_read_word (PDR, 903 s), and the equivalence checker the rotator row
(455 s); its three other proofs gave no answer, as in R25.

Not run here: anything on a layout. The reset simulation needed the ID
version of the model (version 4) and passed on the RTL and the synthesized
netlist; the equivalence recipe passed on the synthesized netlist in 29 s.

Correction of 2026-12-26
========================

The equivalence checker's recipe elaborated each unit at the unit's own
defaults, so the FIR row above was proved at dpd_fir's default of five
taps, where releases 2.1 and 3.0 round alike, and not at the six that the
block builds. Run R45 proved release 3.0's FIR equal to release 2.1's at
six taps with the recipe that passes the built FIR_TAPS.
