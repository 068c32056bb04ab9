.. ----------------------------------------------------------------------------
.. R26-equivalence-recipe.rst : equivalence recipe guided by synthesis stages
.. ----------------------------------------------------------------------------

==============================================
R26  Equivalence recipe with synthesis stages
==============================================

The project's equivalence recipe proves the routed netlist equal to the RTL
with scan_en held at 0, registers free and the SRAMs compared at their pins.
In the first pass of R20 (release 2.0) and of R24 (release 2.1) it ended with
no answer, and the same files passed right after. This run found why, gave
the checker the inner stages of synthesis as hints, and ran the recipe
25 times in a row beside the DRC draws of another run, from the files of
commit 272e50d on the routed layouts of R20 (DEF 442f57aa) and R23 (ECO DEF
56cc05bd):

::

  make equivalence
  make eco-checks ECO_CHECK=equivalence
  make equivalence-case
  make eco-checks ECO_CHECK=equivalence-case

Cause
=====

Without hints the checker seeks the relation between the registers of the
reference and of the netlist from random runs of both, and it draws these
runs anew in each pass. It seeds itself from the system at every start, and
no setting of the job fixes the seed. The number of runs that the search
made differed between passes on equal files, with one thread as well (251,
320 and 251 in three passes). In a failing draw no relation was found that
the proof step accepted, and the pass ended with no answer after 122 to
133 s instead of passing in 41 to 68 s.

The 372 registers that its last line names are not the ones at fault. They
are counted by the diagnosis that follows a failed proof, which runs the
reference from reset and counts the register bits that its runs leave
unknown, so the count is the same in every failing pass, on release 2.0, on
the ECO netlist and on two netlists of earlier layout steps. A simulation of
the reference from reset with random inputs left 276 to 345 bits unknown
after 100 to 3,000 cycles. Nearly all of them are registers without reset
behind the write clock gates of the SRAMs, which load only when a write
takes place, and these four words hold 368 bits:

=============================  ====  ==========================================
Register                       Bits  Loaded by
=============================  ====  ==========================================
u_capture.half_wdata_q         256   a capture write of a half
u_capture.half_address_q       32    a capture write of a half
u_coef.wdata_q                 64    a coefficient write from the bus
u_coef.bank_address_q          16    a coefficient write from the bus
=============================  ====  ==========================================

The registers that the search itself could not explain were seen in one
failing pass on the ECO netlist: bit 234 of u_fir.mid_i_q and of mid_q_q,
which nothing reads and synthesis removed, and the clip flags
u_round.saturated_i_q and u_capture.clip_i_q, against four unused spare
flops of the netlist.

The checker reads the CPU time of each of its threads all through a pass,
and its time shares follow that time rather than the clock. With six
threads on a quarter of one core the same search phase took 73.6 s instead
of 18.4 s and reached a like stage, and a search share of 10 s passed where
R24 had failed with 1,200 s. The checker's memory room, cut by a memory
budget in the job from 7.4 GB to 0.5 GB, did not change the outcome
either. Without hints this run made 51 passes on the two netlists,
idle, beside busy loops, on one to three cores and beside four or five DRC
draws, and every one passed. The passes kept from before this run, on the
release netlists and on netlists of earlier layout steps, show that the
failing draws came in clusters: six of 31 ended with no answer, five of them
within 25 minutes of R20's failing pass. What made them so frequent then
was not found.

Fix
===

The recipe now synthesizes the RTL again with the inner stages written out,
checks that its netlist equals the flow's byte for byte, and gives the
stages to the checker as hints. The checker then proves the netlist along
the stages, one step after another, and only the last step meets the routed
netlist. Hints are not believed by the checker, so the claim (mode,
constants, boxes, clocks) and the pass line are those of R20 and R24. The
synthesis script of the flow is read unchanged, so make starts no new
synthesis.

On the ECO netlist the last step failed at first: four registers of the
patched RTL stand on spare flops, whose names the stages do not give, so the
D pins of u_ctrl.local_rdata_q[6:5] could not be paired and the checker fell
back on its own search, which ended with no answer in both such passes.
eco/spare_registers.tsv now names the spare flop of each of these registers,
and the recipe writes them into the stages, where a missing register or
flop fails the recipe.

The time share of the search that fbfec55 set was dropped, since it did not
bound the phase that failed. The recipe's steps and lines stand in the
notes on the tools (Tools, section 3).

Passes
======

Every pass below is one whole recipe (reference, synthesis stages, netlist
copy, proof). Passes 6 to 15 of release 2.0 and all passes of release 2.1
ran from commit 272e50d, so each release has ten passes in a row from it.
Passes 1 to 5 of release 2.0 ran before, from the same job and commands
without the spare step, which acts on release 2.1 alone. The load columns
give, at the start and the end of each pass, the count of
``pgrep -fc -- '--only drc'`` and, in parentheses, of the DRC draws among
these processes. The recipe time is that of make,
the proof time that of the checker.

=======  ====  ========  ==============  ==============  ======  =====  =======
Release  Pass  Start     Load at start   Load at end     Recipe  Proof  Verdict
=======  ====  ========  ==============  ==============  ======  =====  =======
2.0      1     03:56:53  8 (4)           8 (4)           49 s    26.5   PASS
2.0      2     03:57:43  8 (4)           8 (4)           39 s    22.1   PASS
2.0      3     03:58:21  8 (4)           8 (4)           38 s    21.6   PASS
2.0      4     03:58:59  8 (4)           8 (4)           37 s    21.9   PASS
2.0      5     03:59:36  8 (4)           8 (4)           54 s    31.9   PASS
2.0      6     04:53:00  12 (4)          13 (5)          42 s    27.3   PASS
2.0      7     04:53:42  13 (5)          13 (5)          40 s    24.2   PASS
2.0      8     04:54:23  13 (5)          13 (5)          40 s    23.7   PASS
2.0      9     04:55:03  13 (5)          13 (5)          42 s    25.8   PASS
2.0      10    04:55:46  13 (5)          13 (5)          39 s    20.7   PASS
2.0      11    05:06:26  13 (5)          13 (5)          41 s    23.6   PASS
2.0      12    05:07:07  13 (5)          12 (4)          53 s    26.9   PASS
2.0      13    05:08:00  12 (4)          13 (5)          44 s    25.5   PASS
2.0      14    05:08:44  13 (5)          13 (5)          50 s    27.5   PASS
2.0      15    05:09:34  13 (5)          12 (4)          52 s    30.2   PASS
2.1      1     04:27:39  13 (5)          13 (5)          32 s    17.8   PASS
2.1      2     04:28:11  13 (5)          12 (4)          38 s    20.4   PASS
2.1      3     04:28:49  12 (4)          13 (5)          36 s    21.8   PASS
2.1      4     04:29:25  13 (5)          13 (5)          35 s    21.3   PASS
2.1      5     04:30:00  13 (5)          13 (5)          29 s    16.8   PASS
2.1      6     04:56:25  13 (5)          13 (5)          30 s    16.2   PASS
2.1      7     04:56:55  13 (5)          12 (4)          31 s    17.6   PASS
2.1      8     04:57:26  12 (4)          13 (5)          41 s    21.5   PASS
2.1      9     04:58:07  13 (5)          13 (5)          42 s    24.4   PASS
2.1      10    04:58:49  13 (5)          12 (4)          37 s    22.9   PASS
=======  ====  ========  ==============  ==============  ======  =====  =======

In every pass the stages carried the proof to its end. The table below
compares the recipe before and after the change.

==========================  ==========================  ==========================
Recipe                      Passes and outcome          Time of a pass
==========================  ==========================  ==========================
Before, recorded            R20 and R24: first pass     123 s and 132 s failing,
                            no answer, rerun passed     51 to 68 s passing
Before, this run            51 of 51 passed             41 to 66 s (proof alone),
                                                        85 and 93 s on 3 shared
                                                        cores
After, this run             25 of 25 passed, all        29 to 54 s (recipe),
                            beside four or five draws   16 to 32 s (proof)
==========================  ==========================  ==========================

Planted fault
=============

make equivalence-case copies the routed netlist, makes its first XOR2
(_47535_) an XNOR2 of the same drive and runs the recipe on the copy. It
passes only where the checker finds a difference, so an ending with no
answer fails the case. The stages do not lead to the faulty copy, so the
checker went on with its own search, and on both routed netlists it found
the difference at dac_data[1], in 107 s (release 2.0) and 108 s (release
2.1), beside four DRC draws:

::

  equivalence: FAIL final_swapped.v not proved equal to the RTL
  equivalence_case: PASS (the check failed on the bad input)

A first attempt of the case on release 2.0 ended with no answer because the
disk had filled up under another run, and the checker could not write its
certificate. That pass failed the case, as it should.

Not run
=======

No pass of the recipe ran without DRC draws beside it after the fix, since
the draws of the other run went on through this run. The recipe was not
run in CI or in a whole make signoff, and the failing draws of the search
without hints were not reproduced, so their rate under the conditions of
R20 and R24 is not known. A pass still ends with no answer where the disk
is full.

Passes without DRC draws, 2026-12-25
====================================

The passes above all ran beside four or five DRC draws. Once the draws of
R27 and the sign-off of R29 had ended, the recipe of commit 272e50d ran
five more times on each routed netlist from the working tree at commit
cdd8515, alternating the two, with no DRC draw running and a load average
of 3.1 to 5.2 (a two-engine model check of another run beside it). All
ten passed, each in 26 to 30 s with 15.5 to 18.2 s in the checker:

::

  make equivalence                           # release 2.0, 5 of 5 exit 0
  make eco-checks ECO_CHECK=equivalence      # release 2.1, 5 of 5 exit 0

With these, the recipe with hints has passed 35 times in a row, 20 on the
routed netlist of release 2.0 and 15 on that of release 2.1, 25 of them
beside four or five DRC draws. The R29 sign-off's own pass on release 2.1
passed as well.
