.. ----------------------------------------------------------------------------
.. R25-release-2.1-bench.rst : release 2.1 bench against extra mutant draws
.. ----------------------------------------------------------------------------

=================================================
R25  Release 2.1 bench against extra mutant draws
=================================================

Mutant draws on the patched RTL beyond sign-off's own (seeds 2 to 4) left
five survivors that the release 2.1 bench of R23 did not catch. This run
adds tests to the bench hunks of eco/release-2.1.patch and draws seeds 5
to 8. Of the eleven survivors of seeds 2 to 8, four are caught by the new
tests. Four change no output by argument, but eqcheck proved none of them,
and three change outputs only where the specification leaves the outcome
open. The run also takes the ID code, the clk_core period, the reset
lengths and the latency from the model's constants. The RTL hunks of
the patch are byte for byte those of release 2.1 (commit a265368), and
rtl/, tb/dpd_tb.sv and signoff/ are unchanged. Every draw used the command
below with its own output folder, on 3 cores.

::

  make eco-source
  signoff run signoff/dpd_top_eco.toml --only mutants --seed N --out build/signoff/eco_mutants_seedN -j 3

1  Tests
========

The tests below were added to the patched bench. Each is written from the
behaviour that the specification and the interface document give, and
each is run by the test named in the table.

===================  ===========  =================================================================
Test                 Run          Behaviour checked
===================  ===========  =================================================================
set_index_lines      swap         two sets whose indices differ in one bit are written to the idle
                                  bank and the first is swapped in, for each of the five index
                                  bits in each bank (interface, section 5.3)
marker_sample        swap         the output of sample n0 + 16 after a strobe on sample n0 is
                                  formed with the new set (interface, section 6), at a phase next
                                  to a step of the sine table where the low bit of p2 shows, for
                                  p2 even and odd
refused_window_read  capture      a capture window read refused while a run is RUNNING has no
                                  effect (interface, section 4.3): with the bus idle afterwards the
                                  run stops on its trigger, is STOPPED after the drain (section
                                  7.3) and the row holds its own samples, in each buffer and row
wide taps            overflow     sixteen sets with every hI and hQ at random over 18 bits and
                                  small samples, so that every digit of every tap coefficient
                                  shows in an output below the clip
===================  ===========  =================================================================

2  Planted mutants
==================

make eco-mutant-cases applies each mutant of tests/cases/eco_mutant_*.patch
to a copy of the patched RTL, runs sign-off's bench check on it and
requires a failure with the message of its test. All four were caught
(6 min 9 s on 3 cores):

::

  FAIL  bench        14 of 16 items passed, 85 s
  ERROR cycle 12057: sample 11929: dac_data b92aa951, model 8c99a145 (input a67d80d6)
  eco_mutant_coef_address_case: PASS (the check failed on the bad input)
  FAIL  bench        14 of 16 items passed, 87 s
  ERROR cycle 14254: first sample of a new set with p2 bit 0 at 0: dac_data 57d9324e, expected 582831c4
  eco_mutant_horner_marker_case: PASS (the check failed on the bad input)
  FAIL  bench        15 of 16 items passed, 88 s
  ERROR cycle 143317: capture state 2 after the drain of a run with a refused read of a1f8
  eco_mutant_capture_read_case: PASS (the check failed on the bad input)
  FAIL  bench        15 of 16 items passed, 97 s
  ERROR cycle 15907: sample 15779: dac_data f0dafa2b, model f5bcfa2b (input 0132fc2e)
  eco_mutant_fir_encode_case: PASS (the check failed on the bad input)

On the patched RTL the same bench passed every run (section 5).

3  Draws and survivors
======================

The draws of seeds 2 to 4 are those of the bench of R23. Seeds 5 to 8 ran
with the bench of commit fa33df3, which holds the first three tests of
section 1 and not yet the wide taps. A draw takes 30 mutants over all
modules and 20 more in control logic. Mutants proved equivalent or set
aside by sign-off's rules are drawn again and are not counted.

======  ============  ============  =====================
Seed    All           Control       Survivors
======  ============  ============  =====================
2       28 of 30      19 of 20      3
3       30 of 30      19 of 20      1
4       30 of 30      19 of 20      1
5       30 of 30      20 of 20      0
6       30 of 30      18 of 20      2
7       27 of 30      19 of 20      4
8       30 of 30      20 of 20      0
======  ============  ============  =====================

Each survivor and how it was settled:

======  =======================================================  =================================
Seed    Mutant                                                   Settled by
======  =======================================================  =================================
2       u_coef bank_address_q[4] of bank 0 stuck at 0            set_index_lines, coef_address
2       u_horner p2 bit 0 stuck at 1 in marker ? p2 : p2_q       marker_sample, horner_marker
2       u_capture read_accept stuck at 1 in half_read of half 3  refused_window_read, capture_read
3       u_coef load_valid stuck at 1 in the enable of word 1     open, no proof (section 4)
4       u_capture out_position_q bit 6 of its next value         open, no proof (section 4)
        inverted outside reset
6       u_axi 'state_q == REQUEST' inverted for bvalid_q         open, see below
6       u_axi 'state_q == REQUEST' inverted for req_q            open, see below
7       u_rotator row 8 of u_rows_q_cos, bit 2 of the double     open, no proof (section 4)
        term stuck at 0
7       u_fir tap 3 u_encode_q, 'bits == 3'b011' read as 010     wide taps, fir_encode
7       u_core_reset late_q[2] stuck at 1 for u_capture.rst      open, see below
7       u_coef read_word_q[0] stuck at 0 while ARMED             open, no proof (section 4)
======  =======================================================  =================================

The seed 4 mutant inverts bit 6 of the value that out_position_q takes
when the reset is low, not its reset value. Bit 6 then toggles at every
gated edge. Because the output side writes one contiguous run of samples
that starts an even number of gated edges after the start, every write
still lands on its own position, so no output changes. The load_valid
mutant opens word 1 of the staging set only when load_word_q is 1, which
happens only in the load cycle of that word, in which load_valid is 1. The
read_word_q mutant changes the word count only while the swap is ARMED,
where no read is issued and the count is set to 0 by the strobe. The
rotator mutant needs a top cosine digit of +2 or -2, which a cosine of the
table (at most 65536 in magnitude) never has. These four are the cases for
a proof, which tools/mutant_equivalence.mk runs (section 4), but none
was proved.

Three survivors change outputs in ways that the specification leaves open,
so neither a test written from it nor a proof settles them, and they stay
as known gaps of the bench:

- bvalid_q: the response is given one clk_cfg cycle later. The interface
  document fixes no number of cycles from acceptance to response.
- req_q: req falls one clk_cfg cycle later, so a transfer presented at once
  after a response is accepted one clk_cfg cycle later. Only the idle
  slave's acceptance is fixed.
- The capture unit enters the core reset on the early copy of the
  synchroniser, three edges early. The specification keeps the SRAM
  contents across a core reset but does not say which samples of a run cut
  by the reset reach the buffer, and the bench treats bus reads in the
  reset's window as possibly meeting it.

4  Equivalence proofs
=====================

The four mutants that change no output by the argument of section 3 were
given to eqcheck through make eco-mutant-proofs (tools/mutant_equivalence.mk):
the patched RTL as the reference against the mutant copy, after both resets
held for 64 cycles, with scan_en at 0. Neither proof that was run ended
with an answer, so each counts as a failure, and the recipe is not among
the own checks.

The first attempt, on the read_word_q mutant, gave the mutant copy as a
reference too, which eqcheck refuses as a candidate (exit 3, parameters on
an instance). With the mutant synthesized (7 s), and 600 s of wall budget
on 3 threads, it ended without an answer:

::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 558 s; no-proof no relation between the registers was found; the reset leaves registers unset, so it may hold with unset_registers: chosen_after_reset

The recipe then took unset_registers: chosen_after_reset, and the rotator
mutant ended the same way after 574 s (1.5 GB):

::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 573 s; no-proof no relation between the registers was found
  eco_mutant_proof: FAIL rotator_row not proved equal to the patched RTL

The proofs of the load_valid and out_position_q mutants were not run. The
whole block holds about 7,300 registers, and the search looks for a
relation between all of them. A proof on the units alone (dpd_coef,
dpd_capture, dpd_rotator) with the invariants that section 3 gives is the
next thing to try. Until then these four stand as survivors with the
argument above, not as proved.

5  Sign-off items and coverage
==============================

On the final patch (commit ed1b0cd) the command below passed. The figures
are those of that run (rtl_simulation_s 4.04 s for the twelve runs).

::

  signoff run signoff/dpd_top_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/eco_function

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 138 s
  PASS  coverage     3 of 3 items passed, 145 s
  PASS  mutants      2 of 2 items passed, 347 s

The figures against R23's:

========================  ===================  ===================
Figure                    R23                  R25
========================  ===================  ===================
Lines                     99.30%               99.30% (848 of 854)
Branches                  99.13%               99.13% (456 of 460)
Mutants, sign-off draw    30 of 30, 20 of 20   30 of 30, 20 of 20
Latency                   27 cycles            27 cycles
========================  ===================  ===================

make eco-bench-case still catches release 2.0's RTL with the patched
bench, with the messages it expects:

::

  FAIL  bench        0 of 12 items passed, 83 s
  eco_bench_case: PASS (the check failed on the bad input)
  eco_bench_flags_case: PASS (the check failed on the bad input)

6  Model constants in the bench
===============================

The patched model now holds the ID code (0x445044) and version (3), the
clk_core period (0.678168 ns) and the minimum reset lengths (64 clk_core
and 16 clk_cfg cycles). The bench reads ID against {ID_CODE, ID_VERSION}
and the tap count from the ID read, and takes the latency from LATENCY and
the capture edges from the model's capture constants. The numbers of the
bench that were functions of the latency or the period and now derive from
them are listed below. Each keeps its value at a latency of 27.

==============================  =========  ===================================
Use                             Was        Now
==============================  =========  ===================================
default clock period            0.678168   CORE_PERIOD_NS
watchdog                        2 ms       3,000,000 clk_core cycles
outputs ignored before a reset  28         LATENCY + 1
latency probe time-out          60         2 x LATENCY + 6
zeros before the probe          40         LATENCY + TAPS_MAX + 7
wait after the probe            80         2 x LATENCY + 26
unknown check from cycle        45         LATENCY + TAPS_MAX + 12
flag read edge cases            41         CAPTURE_FLAG_EDGE + 15
drain rules, STOPPED            m + 28     m + CAPTURE_DRAIN_EDGES - 1
drain rules, DRAINING           m + 26     m + CAPTURE_DRAIN_EDGES - 3
drain probes                    h + 2      h + CAPTURE_JUDGE_EDGE
reset pulses                    64, 16     CORE_RESET_CYCLES, CFG_RESET_CYCLES
==============================  =========  ===================================

The other constants depend on neither. LAG (128) only has to exceed the
latency. The margins around reset releases follow the synchroniser stages
and the FIR history, the AXI time-outs count clk_cfg cycles, and the other
waits count samples. The model's own CAPTURE_DRAIN_EDGES (29), SWITCH_DELAY
and TAIL_FROM and TAIL_TO stay literal numbers of the model, where a later
revision changes them. The reset simulation of tools/simulation.mk is a
bench of its own and still takes the version as +id_version=3 from the
Makefile.

7  Not run
==========

The equivalence proofs of the load_valid and out_position_q mutants were
not run, and the two that ran gave no answer (section 4). The draws of
seeds 2 to 8 were not repeated with the final bench, so the
survivors above are those of the bench named for each draw, and the wide
taps test is shown against its mutant only by the planted case.
eco-mutant-cases takes about 6 minutes on 3 cores and is not in make ci,
which already takes 27 minutes. No layout, gate-level simulation or other
sign-off item was run, since no RTL changed.
