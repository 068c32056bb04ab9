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
tests. Four change no output by argument, but the equivalence checker proved none,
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
given to the equivalence checker through make eco-mutant-proofs (tools/):
the patched RTL as the reference against the mutant copy, after both resets
held for 64 cycles, with scan_en at 0. Neither proof that was run ended
with an answer, so each counts as a failure, and the recipe is not among
the own checks.

The first attempt, on the read_word_q mutant, gave the mutant copy as a
reference too, which the checker refuses as a candidate (exit 3,
parameters on an instance). With the mutant synthesized (7 s), and 600 s
of wall budget on 3 threads, it ended without an answer (exit 2): the
search for a register relation spent its share at 558 s, and the
checker's diagnosis named registers that the reset leaves unset. The
recipe then let the checker choose, after the reset, the value of a
register that no reset sets, and the rotator mutant ended the same way
after 573 s (1.5 GB). The checker's lines stand in Tools, section 3, in
tools/. The project's line:

::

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

8  Addendum of 2026-12-25
=========================

8.1  Proofs at unit scope
-------------------------

The four mutants of section 4 were given to the checker again, each with the
smallest scope that holds its argument as the top (make
eco-mutant-proof-NAME, scope in ECO_PROOF_SCOPE). Every input of the scope
is free, scan_en is held at 0, and the claim starts after the reset of the
minimum length (rst held for 64 clk_core cycles). The mutant is
synthesized with its stages, which the job takes as hints, and the
search may use the whole wall budget. A proof at the boundary of a unit
shows that the unit's outputs are unchanged. The block's outputs are then
unchanged too, because the rest of the block sees the unit only through
these outputs. Each run used 3 threads.

The scopes are listed below.

====================  ===========================  ==================================================
Mutant                Scope                        Why this scope
====================  ===========================  ==================================================
rotator_row           eco_scope_rotator_table      the products read the cosine from the table alone
                      (dpd_sincos, dpd_rotator)
capture_out_position  dpd_capture                  the writes and the count are inside the unit
coef_load             eco_scope_coef_marker        the reload ends on the marker that returns from
coef_read_word        (dpd_coef, dpd_magsq,        the filter, so its length depends on the marker
                      dpd_horner, dpd_rotator,     path; the table values and the input stage are
                      dpd_fir)                     free inputs
coef_address          dpd_coef                     planted case, caught by the bench
====================  ===========================  ==================================================

dpd_sincos and dpd_rotator have no reset. Their scope runs the same 64
ticks with the marker input held at 0, as the coefficient unit holds it
during a core reset, and every other input free. Only the marker's own
delay line reads it.

The results are given below.

====================  =====================  ========  ========  ========================
Mutant                Scope                  Budget    Time      Verdict
====================  =====================  ========  ========  ========================
rotator_row           rotator and table,     1800 s    450 s     no answer (exit 2)
                      any start state
rotator_row           rotator and table      1800 s    29 s      proved (exit 0)
capture_out_position  dpd_capture            900 s     205 s     no answer (exit 2)
coef_load             dpd_coef               300 s     7 s       differs (exit 1)
coef_read_word        dpd_coef               300 s     7 s       differs (exit 1)
coef_load             coefficient and        900 s     900 s     no answer (exit 2)
                      marker path
coef_read_word        coefficient and        900 s     820 s     no answer (exit 2)
                      marker path
coef_address          dpd_coef               1800 s    3 s       differs (exit 1)
====================  =====================  ========  ========  ========================

The rotator mutant is proved. The first claim, which leaves the first 64
cycles unseen from any start state, ended without an answer, and the
checker's diagnosis proposed a claim from reset. With the marker held at 0
for 64 cycles from reset the proof passed (exit 0, a checked certificate,
registers free, a register that no reset sets chosen after the reset):

::

  eco_mutant_proof: PASS rotator_row changes no output of eco_scope_rotator_table after its reset, scan_en at 0

The proof of the capture mutant ended by itself at 205 s, far inside its
budget, so a larger budget would not decide it. It found no relation
between the registers (exit 2). Its diagnosis, pairing registers by name,
named one data bit of the position as the point that differs, found no
run in which the two designs part, and left 128 registers of the
reference unknown.

By the argument of section 3, bit 6 of the mutant's out_position_q
equals the patched RTL's bit at the odd positions of a run, where the
words are written, and is its complement at the even ones. Before the
first output sample of a run it toggles at every gated edge. No register
of the patched RTL holds that parity, so the relation that a proof needs
is an exclusive OR with the fill of the delay line, which the search does
not form. The mutant stays a survivor with the argument of section 3.

At dpd_coef alone both coefficient mutants differ, because marker_done is
then a free input. With the marker returned in the cycle after the
strobe, the reload ends while its reads are still on their way, and the
mutant loads word 1 (a3, p0, p1) with zeros (frame 154 of the trace) or
counts the read words of a new swap differently (frame 158). Neither
happens in the block, where the marker returns from the filter long after
the seven reads. The argument therefore needs the marker path, and the
group scope holds it.

At the group scope the mutant's synthesis holds 33,266 cells and 6,161
registers, nearly the whole block, because the marker rides through the
datapath units. The proof of coef_load spent its whole wall budget without
an answer (exit 2, 2.0 GB):

::

  eco_mutant_proof: FAIL coef_load not proved equal to the patched RTL in eco_scope_coef_marker

A first run of it on one thread was stopped after about 600 s, with no
answer, to free the cores for the sign-off run below. A run with a search
that looks only for registers moved as in retiming ended without an
answer in 79 s, as the mutant moves no register, so the recipe keeps the
default search. The proof of coef_read_word ended as the relation search
spent its share at 818 s without an answer (exit 2, 1.5 GB):

::

  eco_mutant_proof: FAIL coef_read_word not proved equal to the patched RTL in eco_scope_coef_marker

Its diagnosis named read_word_q[0] as the one register input that differs.
The relation that both need ties the coefficient unit's reload counters to
the place of the marker in the datapath's delay lines, across about 6,000
registers that stay equal.

The planted case ended with a difference found (exit 1) at address bit 4
of the bank 0 SRAM:

::

  eco_mutant_proof_case: PASS (the proof found the difference of coef_address)

8.2  Survivors where the outcome looked open
--------------------------------------------

The interface document and the specification were read again for the
three survivors of section 3 that change outputs.

- bvalid_q (seed 6). The write response comes one clk_cfg cycle later.
  Sankuru-DPD interface, section 4.1 leaves the number of cycles from
  acceptance to response open and only bounds it by 64 clk_cfg cycles. The
  outcome is open and the mutant stays a known gap of the bench.
- req_q (seed 6). req falls one clk_cfg cycle later, after the response
  instead of with it, so a transfer presented at once after a response is
  accepted one cycle later. req is a signal of the crossing, not a port,
  and section 4.2 of the interface document gives only the order of the
  handshake phases. Sections 4.1 and 4.2 give lower bounds for the next
  acceptance (after the response is taken, with req and ack low) and no
  number of cycles. Section 8.2 fixes acceptance within four clk_cfg edges
  only after a reset, where req starts at 0. The outcome is open.
- Capture reset on the early copy (seed 7). The outcome is fixed. The
  specification, section 8, puts the clk_core logic into reset on the late
  copy, three edges after the early one, and the interface document,
  section 8.2, gives two edges from the pin to the early copy. Section 7.3
  returns the CAP_STATUS fields held after edge a + 1 for a read accepted
  at edge a, and section 8.3 answers a read in a core reset normally if
  the clk_core side answered it before its reset rose. A CAP_STATUS read
  answered OKAY whose fields are taken by the fifth edge after the pin
  falls must therefore show the run, RUNNING at its position. The bench of
  R25 did not judge reads near a reset.

The test below was added to the bench hunks of eco/release-2.1.patch.

======================  =======  ==============================================================
Test                    Run      Behaviour checked
======================  =======  ==============================================================
status_then_core_reset  resets   a CAP_STATUS read of a running capture, with the core pin
                                 falling a quarter cycle after 0 to 7 clk_core edges from the
                                 clk_cfg edge at which the read starts (interface, sections
                                 7.3 and 8.3, specification, section 8); a read answered OKAY
                                 with its fields taken by the fifth edge after the fall must
                                 read RUNNING at its position, and one read at least must be
                                 judged
======================  =======  ==============================================================

On the patched RTL, six of the eight reads were judged and passed. The
planted case tests/cases/eco_mutant_capture_reset.patch connects the
capture unit's reset to the early copy, and make
eco-mutant-case-capture_reset failed the bench with the message of the
test:

::

  FAIL  bench        15 of 16 items passed, 99 s
  ERROR cycle 5967: CAP_STATUS 00000000 after edge 5906, before the core reset of 5903 reached the logic, expected RUNNING at position 38
  eco_mutant_capture_reset_case: PASS (the check failed on the bad input)

The sign-off items of section 5 passed again on the final patch (commit
1a9c5f6), with the same coverage and mutant figures:

::

  signoff run signoff/dpd_top_eco.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/eco_function

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 12 s
  PASS  bench        16 of 16 items passed, 200 s
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  mutants      2 of 2 items passed, 454 s

Lines stayed at 99.30% and branches at 99.13%, and the sign-off draw
caught 30 of 30 and 20 of 20. make eco-bench-case still caught release
2.0's RTL with both expected messages, and make eco-mutant-cases caught
all five planted mutants with the messages of their tests (one core,
12 minutes).

8.3  Not run
------------

The proofs of capture_out_position, coef_load and coef_read_word ended
without an answer, so these three stay survivors with the argument of
section 3 and are not counted as proved. The capture proof was not tried
with another claim, and the coefficient proofs were not run on the whole
block again, where section 4 found no answer either. The scoped proofs
are not among the own checks of make signoff-eco, since three of them
fail by the rule that only exit 0 passes. The draws of seeds 2 to 8 were
not repeated with the new bench. No layout, gate-level simulation or
other sign-off item was run, since no RTL changed.

9  Addendum of 2026-12-25: model-checked proofs
===============================================

The three survivors that the equivalence checker left without an answer in
section 8.1 were given to SymbiYosys, with Yosys building the miter and ABC
PDR or k-induction with Yices as the engine. All three are proved:
coef_load and coef_read_word by PDR alone, and capture_out_position by
k-induction with a hand-written invariant. The coefficient mutants also
pass by k-induction with invariants of their own. make
eco-mutant-model-proofs runs the proofs and make
eco-mutant-model-proof-cases the planted case (proofs/mutant_proofs.mk).
Each proof ran on one core.

9.1  Miter
----------

proofs/mutant_miter.py reads the patched RTL and its mutant copy at the
scope's top, flattens both and joins them in one miter with the same
inputs. The claim is the one of section 8.1, stated as follows:

- Both copies start from one arbitrary state, which covers the registers
  that no reset sets.
- The reset is held for the first 64 cycles, and whenever it rises again it
  is held for at least 64 cycles, the block's minimum. It is free
  otherwise, and scan_en is 0.
- Every output is asserted equal from the end of the first reset on.
- Each SRAM macro (dpd_sram) is one black box for both copies. Both copies
  read the same free word, and the pins are asserted equal where the macro
  samples them: the chip enable in every cycle, the write enable and
  address with the chip enable, and the write data with a write.
- Each clock gate cell becomes the enable of the registers that it clocks
  (enable or scan enable, sampled at the rising edge), so that the model
  has the one clock. Glitches on the gated clocks are not looked at.

At the marker scope (eco_scope_coef_marker) the mutant's copy of the
datapath units (dpd_magsq, dpd_horner, dpd_rotator, dpd_fir) is taken out.
The miter asserts that the mutant's coefficient unit drives the same values
into the reference's copy, and gives the mutant the marker that returns
from it. While these values are equal, two copies of the datapath would
hold the same state, so the claim is the same as with two copies. No
mutant of the three touches these units, which the recipe checks. Without
this, the step of the induction has to show two copies of each multiplier
equal, and Yices was still on its first step after 5 minutes.

Where a mutant has an invariant, the miter also asserts every pair of
registers equal except those that the invariant relates, from the first
reset edge on. The induction then needs only two steps.

9.2  Attempts
-------------

Every attempt is listed below, in the order run. A run that was stopped
or timed out gave no answer and counts as a failure.

====================  ====================  ==========================  ========  ===================
Mutant                Scope                 Engine                      Time      Result
====================  ====================  ==========================  ========  ===================
coef_address (case)   dpd_coef              abc pdr                     30 s      trace, step 68
coef_load             dpd_coef              abc pdr                     224 s     trace, step 77
capture_out_position  dpd_capture           abc pdr                     1200 s    no answer, timed out
capture_out_position  dpd_capture           k-induction, invariant      24 s      PASS
capture_out_position  dpd_capture           abc pdr, invariant          570 s     stopped, no answer
coef_load             marker scope          abc scorr, pdr              1200 s    no answer, timed out
coef_load             marker scope          k-induction, invariant      290 s     stopped, no answer
coef_load             marker, shared units  abc pdr, first miter        506 s     PASS
coef_load             marker, shared units  k-induction, invariant      12 s      PASS
coef_read_word        marker, shared units  k-induction, invariant      12 s      PASS
coef_load             marker, shared units  abc pdr                     287 s     PASS
coef_read_word        marker, shared units  abc pdr                     436 s     PASS
capture_out_position  dpd_capture           abc pdr                     1201 s    no answer, timed out
====================  ====================  ==========================  ========  ===================

The first capture proof with PDR alone gave each SRAM macro's pins an
assertion of their own, which PDR takes one at a time, and reached frame
242 when it timed out. The later miters hold every claim in one assertion.
With the final one PDR timed out again, at frame 63, still inside the
frames of the forced reset:

::

  SBY  7:28:28 [proof] summary: engine_0 (abc pdr) did not return a status
  SBY  7:28:28 [proof] DONE (TIMEOUT, rc=8)
  eco_model_proof: FAIL capture_out_position not proved equal to the patched RTL in dpd_capture

The coefficient proof with two full copies of the scope reached frame 35
after signal correspondence. At dpd_coef alone, coef_load differs, as in
section 8.1, because marker_done is then a free input. The first PDR proof
of coef_load ran on a miter that still ignored unknown bits of the
reference's outputs. The k-induction of coef_load passed after two
corrections of its invariant. The first claimed it only after 32 reset
cycles, and the induction started inside a reset with the read pipeline
in any state. The second asked load_word_q never to stand at 1 without a
loaded read, which a reset breaks while every staging word is open anyway.

The targets with their own engines gave:

::

  [proof] summary: successful proof by k-induction.
  elapsed 22.30 s, peak 43308 kB
  eco_model_proof: PASS capture_out_position changes no output of dpd_capture after its reset, scan_en at 0
  [proof] summary: engine_0 (abc pdr) returned PASS
  elapsed 319.19 s, peak 428172 kB
  eco_model_proof: PASS coef_load changes no output of eco_scope_coef_marker after its reset, scan_en at 0
  [proof] summary: engine_0 (abc pdr) returned PASS
  elapsed 475.36 s, peak 362612 kB
  eco_model_proof: PASS coef_read_word changes no output of eco_scope_coef_marker after its reset, scan_en at 0

9.3  Invariants
---------------

Each invariant is a module in proofs/ whose ports name the registers it
reads. It is asserted in the miter with the outputs, so the induction
proves it too. They hold the argument of section 3, as follows:

- capture_out_position: bit 6 of the two copies' out_position_q differs
  exactly when the input position and the number of empty stages below the
  newest sample on the enable line have equal parity, while the line holds
  samples or a run is feeding it. Every other bit is equal. The invariant
  also states that the line holds one unbroken run, that the input
  position is the output position plus the samples on the line, and that
  the line is empty while capture is STOPPED. Bit 6 therefore agrees at
  every sample that the output side writes, and no carry into bit 7 is
  taken while it differs.
- coef_load and coef_read_word share coef_reload_facts: the reload
  counters of the reference copy against the marker on its 25-stage path
  (coefficient unit, magsq, horner, rotator, filter). Before the marker is
  sent, the read word and the three stages of the read pipeline follow the
  edge count since the strobe. Once it is sent, exactly one marker is on
  the path and the reads are over, and outside a reload no marker is on
  it. In a reset the pipeline and the path clear one stage an edge.
- coef_load adds that load_word_q stands at 1 only with a loaded read,
  outside a reset, so word 1 of the staging set opens alike in both copies.
- coef_read_word relates the mutant's read_word_q, issue_word_q,
  out_word_q and load_word_q to the reference's. They differ in bit 0 at
  most, and only before a word reaches its stage in a reload, where it is
  not used.

9.4  Planted case
-----------------

make eco-mutant-model-proof-case-coef_address builds the same miter for
the coef_address mutant at dpd_coef and requires a trace. PDR found one in
19 s, with each claim in its own assertion:

::

  [proof] summary:   failed assertion proof.pins_g_bank_0_u_sram at  step 68
  [proof] DONE (FAIL, rc=2)
  eco_model_proof_case: PASS (the proof found a trace in which coef_address changes an output)

Two more runs show that an invariant does not pass a mutant that it was
not written for. coef_address at the marker scope with the invariant of
coef_load ended with a failed induction step at the bank 0 pins, and the
capture_read mutant of section 2 with the invariant of
capture_out_position failed its first step (registers_equal at step 1).

9.5  Not run
------------

The rotator_row mutant was not run again, as section 8.1 proved it. The
proofs are not among the own checks of make signoff-eco. The claim holds
only for the model of section 9.1: clock gates as enables, SRAM macros as
black boxes, and a reset that is never shorter than 64 cycles, since the
datapath units that carry the marker have no reset. PDR did not finish on
the capture mutant in two runs of 20 minutes, so that proof rests on the
invariant of section 9.3, which the induction proves with it.
