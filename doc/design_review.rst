.. ----------------------------------------------------------------------------
.. design_review.rst : plan review findings and their tests
.. ----------------------------------------------------------------------------

=========================
Sankuru-DPD design review
=========================

1  Reviews
==========

The plan was reviewed twice before design work began, by reviewers who took
no part in it and had only the requirements and the plan. Both reviews were
made by reading the plan and the requirements and working concrete cases
through them by hand, with cell and macro figures from the kit views. Nothing
was run. The first review found the ten faults DR-1 to DR-10, and the second
found the four faults SR-1 to SR-4. Each fault held for the plan, and the plan
was fixed for each as described in Sankuru-DPD specification.

The SRAM clock gating of release 1.1 changes the architecture and was
reviewed in the same way, from the requirements, the plan of the change and
the block as built in release 1.0. The functional side held. Every capture
write, capture read, coefficient write and reload read keeps its clock edge
in the same cycle, and resets, the drain, the swap and scan shift behave as
in release 1.0. The three faults DR-11 to DR-13 were found, all in the clock
path to the SRAMs.

The symmetric output clip and ID version 2 of release 1.2, made as a
metal-only change on the routed release 1.1 layout, were reviewed in the same
way, from the requirements, the plan of the change and the release 1.1
project (RTL, flow, constraints, testbench, sign-off configuration and run
records). The five faults DR-14 to DR-18 were found, and the plan was changed
for each.

The area recovery of release 2.0, an all-layer revision with a new outline,
the scan chains stitched after the clock tree and spare flops, was reviewed
in the same way, from the requirements, the plan of the revision and the
release 1.2 project. The four faults DR-19 to DR-22 were found, and the plan
was changed for each. The review did not check stage delays beyond the
figures of DR-3, the hold times of the scan inputs in the kit's views, the
hold-buffer count that stitching in leaf order reaches, or whether both
equivalence checks accept spare flops that the RTL lacks. The plan asks for
a trial layout for the last one.

The clip flags of release 2.1, made as a metal-only change on the spare
flops of the routed release 2.0 layout, were reviewed in the same way, from
the requirements, the plan of the change, the earlier findings and the
release 2.0 project (interface, specification, RTL, flow and ECO scripts,
sign-off configuration and run records) with its synthesized and routed
netlists. The four faults DR-23 to DR-26 were found, and the plan was changed
for each. On the release 2.0 netlists the review confirmed that CAP_STATUS
bits 6:5 read 0 and that version 3 sets ID bits 5 and 4 (0x44504436). It did
not check the hold times of the scan inputs in the kit's views, the routed
length of each new leg, or whether sign-off's equivalence matches a spare
flop to a new register of the RTL, for which the plan asks for a trial
first.

The 1966.08 MHz speed grade of release 3.0, an all-layer revision at a
faster clock with register boundaries moved inside the units and an outline
of its own, was reviewed in the same way, from the requirements, the plan of
the grade, the locked limits of both grades, the placement study at
1966.08 MHz (run R28) with its cuts, the specification, the interface, the
integration notes, the constraints, the flow settings and release 2.1's
records. The five faults DR-27 to DR-31 were found, and the plan was changed
for each. The review confirmed both periods and the throughput goal, the
study's figures as the plan quoted them, that a freeze count of 7,499.4 um²
gives 66 row steps, that the derated SRAM access (364 ps), write setup
(83.5 ps) and minimum period of the macro fit in 508.6 ps, that the port
budgets are referenced at the mean clock arrival, that only I = Q = -32768
sets bit 31 of the magnitude squared, that the readback cut keeps its
alignment and answers within the bus bound of the interface, and that the IR
drop, the cell ceiling and the SLVT share lie well inside their limits. It
did not check hold at FF on the new short paths, shift-mode timing, the
function of the FIR, Horner and rotator cuts beyond the study's testbench
pass, congestion or the crossings between the clocks.

The area recovery of release 3.1, an all-layer revision of the 1966.08 MHz
grade on an outline one row step smaller, with the capture read made a
two-cycle path, was reviewed in the same way, from the requirements, the
plan of the revision and the release 3.0 project. The four faults DR-32 to
DR-35 were found, and the plan was changed for each. The review confirmed
the derated access of 364 ps at SS and 137 ps at FF, the three stages of
release 3.0's readback (512, 128 and 32 flops), that a load two edges after
the access keeps the bus answer in release 3.0's cycle, that the two-cycle
read is valid in operation (reads only while capture is STOPPED with every
chip enable low, one request at a time, and a swap clocks only the
coefficient banks), the thresholds of the outline rule (7,176.1 and
6,575.6 um²) with the 65-step core and die, and about 570 to 590 ps at SS
for the selects with two cycles. It did not check the clock tree's trial of
a root buffer for the capture macros' feeds, congestion on 65 steps,
levers 2 and 3, SLVT, the lane table and IR drop on the new die, the
crossings between the clocks, or whether the RTL assertion passes cleanly
through synthesis, equivalence and the design checks of sign-off.

2  Findings
===========

The findings are listed below with the test or run that covers each one. The
state gives the latest result: bench results are from the runs of the
self-checking testbench, and flow results from the run named, before sign-off
for DR-1 to DR-10 and from the sign-off run R14 of release 1.1 for DR-11 to
DR-13, from the recorded run R16 of release 1.2 for DR-14 to DR-18, and
from the runs of release 2.0 named for DR-19 to DR-22, from the
recorded run R23 of release 2.1 for DR-23 to DR-26, and from the study R28,
the placement judgements of R30, the frozen netlist and the first layouts
R32 and R33 of release 3.0 for DR-27 to DR-31, and from the runs R37, R38
and R40 of release 3.1 for DR-32 to DR-35. A finding whose run is still to
come is open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 24 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - After power-up the working coefficients, the FIR history and both banks
       hold random values. Once the input streams, the lanes send an arbitrary
       gain, phase and filter until the CPU has loaded a bank and a frame
       strobe has passed, which can take a 10 ms frame, and dac_data is X in
       four-state simulation. Samples with in_valid low also reach the FIR
       history.
     - high
     - The active and staging coefficients reset synchronously to the
       pass-through set, with their clock gate enabled in reset. dpd_input
       passes zero while in_valid is low or the core reset is asserted. The
       minimum core reset is longer than the pipeline.
     - Reset, then stream without a swap and expect the input passed through
       with no X on any output (four-state). A gap in in_valid mid-stream.
     - passed (bench)
   * - DR-2
     - The ±30 ps DAC window less 20 ps of setup and 8 ps of hold uncertainty
       leaves data minus clock in [-22, +10] ps, and 5% OCV acts on the
       delay D that the data and clock paths do not have in common, about 108 ps at SS with LVT. A perfectly matched
       clock path gives 1.05 x 108.9 - 0.95 x 108 = 11.8 ps, beyond +10 ps.
       Only a clock path of 109.8 to 118.1 ps passes.
     - high
     - Short D, with fast cells, an identical output buffer on the ten pins of
       a lane and equal wire. The clock path is aimed about 6 ps later than the
       data at SS, at the centre of the derated window, and trimmed by hand
       after the tree from the lane table at SS and FF. The credit for the path
       common to the leaf is confirmed.
     - The first constrained timing run reports a lane path at SS and FF with
       the common-path credit shown. The lane table at SS and FF after every
       routed run.
     - met in flow, run R7
   * - DR-3
     - A stage that takes an 18 x 9 partial product to a binary result costs
       about 670 ps at SS with LVT (72 ps operand buffer and AND, 330 ps for
       four 3:2 levels, 270 ps for a 24-bit prefix add) against about 500 ps
       available, and the sum stage about 550 ps. SLVT would close them only
       by breaking the 32% cap, since the FIR taps are over half the cells.
     - high
     - Products stay in carry-save form across stage boundaries, and each
       multiply-add has one carry-propagate add. The squarers and the FIR tree
       follow the same rule. The stage budget includes 20 ps of skew.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       closing within about 5% of the period, with the SLVT share reported.
     - met in flow, run R7
   * - DR-4
     - The plan added 15% for scan, trees and repair to an estimate that
       already counted placed instances, which gave 96,000 cells at five taps.
       At about 0.12 um² a cell, 84,000 cells need about 10,000 um² rather
       than 8,400, so the first outline of 219 x 146 um would stand near 78%
       utilization.
     - medium
     - The estimate is taken as placed, 37,500 cells and 9,300 a tap. The
       first outline is about 227 x 152 um, and the outline is fixed at RTL
       freeze from the measured area.
     - The first synthesis and placement record cells, cell area and
       utilization, and FIR_TAPS is then confirmed.
     - done, runs R1 and R7
   * - DR-5
     - The SRAM has only a typical view (0.7 V, 25 C, 218 ps access, 50 ps
       setup and hold), while the kit flops slow by 1.38 to 1.43 from TT to
       SS. A capture readback path from the far macro to the AXI slave, timed
       single-cycle into clk_cfg, passes by 41 ps on the typical view and
       fails by 58 ps with the macro derated to SS.
     - medium
     - The constraints scale the macro's delays and checks by corner from the
       kit flops' own ratio to TT with 10% margin (late 1.67 and early 0.90 at
       SS, early 0.63 and late 1.10 at FF; Sankuru-DPD specification,
       section 10.2). rd_out is registered on clk_core beside each group and the
       readback select is pipelined, so the crossing starts beside the AXI
       slave. Figures through a macro are marked as estimates.
     - Timing report of the worst paths out of and into the SRAMs, setup and
       hold, at SS and at FF with the scales (make macro-paths).
     - done, run R11: at SS the worst path out of the SRAMs has +83.5 ps of
       setup and +200.6 ps of hold slack, into them +145.2 ps and +113.3 ps;
       at FF out of them +297.7 ps and +127.2 ps, into them +392.5 ps and
       +37.0 ps. Sign-off's worst register path, the readback crossing
       included, has +68.6 ps
   * - DR-6
     - Meeting the 50 ps macro hold by clocking the SRAMs early needs them
       about 23 ps ahead of the flops at FF and about 40 ps at SS, which leaves
       about 20 ps of the 60 ps skew window for 10,000 flops. A coefficient
       bank written from clk_cfg flops would need about 70 ps.
     - medium
     - The SRAM clock pins are balanced with the flops, and hold is met on the
       data side with one to three delay cells on each of about 1,300 macro
       inputs, inside the cell estimate. Every macro input is driven from a
       clk_core register beside it.
     - Clock script reporting skew and insertion of clk_core with the SRAM
       pins included, at SS and FF.
     - met in flow, run R7
   * - DR-7
     - A one-cycle clk_core pulse launched on the edge between two clk_cfg
       edges is never seen by clk_cfg, and a clk_cfg pulse is seen by two
       clk_core edges. A swap completion is then lost, so pending never clears,
       or a swap request is taken twice. Timing passes, because it checks only
       the worst launch edge.
     - medium
     - Every event between the clocks is a level held until the other side
       has taken it, carried by the four-phase handshake of SR-2.
     - Each swap, cancel, capture stop and trigger with the frame strobe on
       both clk_core phases relative to clk_cfg.
     - passed (bench)
   * - DR-8
     - After a stop the output side goes on writing for the pipeline latency,
       about 25 cycles. A read 2 to 3 clk_cfg cycles after the response to the
       stop reaches a single-port macro that is still being written, and
       either loses a capture word or returns the wrong word with OKAY. With
       the output pair phase taken from a free-running toggle and an odd
       latency, the two buffers pair samples one apart.
     - medium
     - The capture enable, the pair phase and the word address travel with
       the sample. Capture counts as stopped only after the last output
       write, and reads before then get SLVERR.
     - A read in the first clk_cfg cycle after a stop, with the latency odd
       and even (by a testbench parameter or the alignment check). Both
       buffers compared with the model sample for sample.
     - passed (bench)
   * - DR-9
     - A swap requested while no frames arrive never completes, and every
       coefficient write then gets SLVERR with no way out. A second swap whose
       strobe comes before the first marker has passed the FIR overwrites the
       staging register, so some samples leave with the gain of one set and
       the taps of the other.
     - medium
     - A swap stays pending, and strobes are ignored, until the marker has
       passed the FIR. A cancel clears a pending swap until its strobe is
       taken. The specification states what each reset alone does to a
       pending swap and the bank pointer.
     - A swap with no strobe, then a cancel. Two swaps with strobes closer
       than the pipeline. A core reset alone and a cfg reset alone with a swap
       pending.
     - passed (bench)
   * - DR-10
     - I = Q = -32768 gives \|x\|² = 2^31, which wraps to 0 in an 18-bit field
       of bits 30 to 13, so the largest sample gets the small-signal gain. The
       legal set a3 = 2.0, a2 = 2.5, a1 = -4.0, a0 = 1.0 at u = 0.9 has an
       intermediate of 4.3, outside an 18-bit Q2.15 chain, and gives a gain
       2.8 dB low by saturation or 5.2 dB high by wrapping against 0.883. A
       saturating phase chain turns 0.49 + 0.02 turn into 0.49 turn.
     - medium
     - u saturates to its top code. The gain chain carries four guard bits
       and saturates only the final gain. The phase wraps modulo one turn,
       after p0 has been added (SR-1).
     - Testbench cases at I = Q = -32768 and with the set above, against the
       model.
     - passed (bench)
   * - SR-1
     - Wrapping the inner phase step to one turn before the outer step
       multiplies the wrap error by u. With p0 = 0, p1 = p2 = 0.375 turn and
       u = 0.5, the inner sum 0.5625 turn wraps to -0.4375, and the phase
       comes out -0.21875 turn instead of 0.28125. The error can reach nearly
       a full turn.
     - high
     - The inner sum is kept at full 22-bit range with guard bits, and the
       wrap is taken only after p0 has been added.
     - Testbench case with I = Q = 16384 (u = 0.5), p1 = p2 = 98304 and
       p0 = 0, expecting phi = 73728 (0.28125 turn), and random sets over the
       full coefficient range, against the model.
     - passed (bench)
   * - SR-2
     - If events crossed as toggles, a reset of one clock domain alone would
       clear its copy of a toggle while the other side kept its own. The other
       side would read the difference as a new event, for example a
       coefficient swap that nobody requested.
     - high
     - Every event is a level of a four-phase handshake. During either reset
       the core end answers by following the request, so no reset alone can
       create a request or an answer.
     - A core reset alone and a cfg reset alone, in each cycle of a transfer
       and with the swap idle and pending, expecting no swap in COEF_STATUS or
       in the output.
     - passed (bench)
   * - SR-3
     - A core reset during an accepted AXI access could drop the request in
       clk_core, so no answer would come and the slave would wait with its
       ready signals low, leaving the bus hung.
     - high
     - During a core reset the core end acknowledges every request with
       SLVERR, and the slave accepts nothing while either domain is in reset.
     - A core reset in each cycle of a read and of a write, expecting a
       response within the bound, no acceptance during the reset, and a
       correct access in the first cycle after it.
     - passed (bench)
   * - SR-4
     - The paths between clk_core and clk_cfg are timed single-cycle in both
       directions, but the skew between the two clock pins had no budget. Any
       skew that the chip adds between the pins comes straight off the setup
       and hold margins of those paths.
     - medium
     - The chip must hold the pin skew within 20 ps. The constraints add it to
       the setup and hold uncertainty of every path between the clocks, in
       both directions, and the integration notes hand it to the chip top as a
       required check.
     - Timing report of the paths between the clocks at SS and FF showing
       40 ps of setup and 28 ps of hold uncertainty. The pin skew check at the
       chip top.
     - in constraints
   * - DR-11
     - The gate wrapper held ICGx1. Driving the 25 fF macro clock pin alone,
       it gives 149 ps and a 302 ps rise transition at SS (69 ps and 139 ps
       at FF), beyond the macro's 227 ps maximum transition and the end of
       its tables. The repair steps do not resize a clock gate that drives a
       single sink.
     - high
     - dpd_clock_gate takes its drive as the parameter DRIVE, and the SRAM
       gates use ICGx4 or larger, about 60 ps and 81 ps at SS (Sankuru-DPD
       specification, section 12.3).
     - Maximum transition at the 18 macro clock pins at SS and FF, in
       sign-off and in the clock report.
     - closed, run R14: worst transition at the macro clock pins 65.0 ps at
       SS and 32.4 ps at FF, against 227 ps
   * - DR-12
     - The clock tree script takes the macro clock pins off the tree and
       joins them to register leaves after the build, and stops when a pin
       is not on clk_core. With a gate in each macro's clock path, either
       the script stops, or the gate's clock pin is balanced as a register
       and the macro pin arrives late by the gate delay. That gives about
       170 ps of skew at SS with ICGx1 (80 ps with ICGx4) against 60 ps, hold
       into the coefficient bank address pins near -35 ps at FF, and setup
       out of the SRAMs near -73 ps at SS.
     - high
     - The gate is the hand-placed leaf of its macro, beside the macro's
       clock pin. Its clock pin is taken off the tree before the build. After
       it, the gates of each quarter of the core share a feed buffer, joined
       at the point of the register tree at which their macro pins arrive
       at the mean register arrival at SS and FF (Sankuru-DPD
       specification, section 12.1). The feeds keep the long wires to the
       macro rows off the tree nets, which in a first layout moved the
       latest register by 23 ps. The common clock path lost costs about
       6 ps. Before the gates moved it, the layout flow's reading of the
       worst SRAM read path (+5.3 ps in release 1.0, against +91.7 ps in a
       plain one-corner session) was traced to its cause, which is not the
       number of corners. The layout flow's timer adds crosstalk, as sign-off
       estimates it, and by default a factor of 1.15 on late data in a design
       with clock gates or latches, and the plain session has neither. On the
       R12 layout the worst SRAM read path read +5.3 ps with the flow's
       setting, +23.1 ps with a factor of 1.01, +71.3 ps with 1.01 and no
       crosstalk, and +83.5 ps with both off. The factor is a margin, not a
       fault of the flow's set-up, and stays. Set to 1.01, it led timing
       repair into a chain of 25 buffers that missed by 90.5 ps (run R13).
     - Clock report with the macro pins at SS and FF. make macro-paths,
       setup and hold into and out of the SRAMs at both corners (release
       1.0, run R11: +83.5 ps setup out of them at SS, +37.0 ps hold into
       them at FF). The layout flow's own SRAM read path.
     - closed, run R14: macro pins -12.8 to -0.8 ps from the register mean
       at SS and -9.5 to -3.9 ps at FF, clk_core skew 26.7 ps at SS and
       18.9 ps at FF. make macro-paths: out of the SRAMs +76.8 ps setup at
       SS, into them +33.7 ps hold at FF, gate enables +260.4 ps setup at SS
       and +77.4 ps hold at FF. The flow's final setup +5.4 ps at SS
   * - DR-13
     - A gate enable stuck at one, or a test enable stuck at one, gives the
       behaviour of release 1.0, and every testbench check passes, because
       rd_out is used only in the cycle after an access. Only the power
       changes.
     - low
     - None in the testbench, which is locked. Sign-off replaces a
       power-saving mutant whose proof shows no output change, and one that
       survives is listed with that reason. The power on the workload
       against the goal of at most 135 mW is the measure of the gating.
     - Mutants. Power at TT on the workload against the goal (release 1.0,
       run R11: 189.7 mW).
     - passed, run R14: mutants 30/30 and 20/20 control. The draw held no
       mutant of an SRAM gate's enable. Its mutants in the gate wrapper
       (scan_en inverted at a dpd_horner gate) and in dpd_sram (an address
       bit stuck at 0) were caught. Power 120.4 mW against the goal of
       135 mW
   * - DR-14
     - The scan flops have QN only, and the scan stitch joins the next flop's
       SI, or the chain's scan_out gate, to the net already on a flop's QN.
       Placed in front of every load of r_I[0] or r_Q[0], the clip term would
       feed the chain too, and a shift would move in a 1 wherever the
       rounding registers hold 0x8000. Equivalence holds scan_en at 0 and
       cannot see it, and the scan shift simulation meets that 16-bit state
       about once in 65,000 shifts, so it would pass.
     - high
     - Only the functional loads move to the new net: the bit-0 registers of
       lanes 0 and 2 and the output capture data registers, or the buffer
       ahead of them. SI, the scan_out gates and the shift hold buffers stay
       on the flop's own net. The ECO script checks every link of the scan
       chain table after the edit.
     - The ECO script's scan link check, seen to fail once on a link moved on
       purpose. The scan shift simulation on the ECO netlist with the
       rounding registers' chain loaded with 0x8000.
     - closed by R16: the scan link check passed 8,408 links after the edit and
       failed on a link moved on purpose; the scan shift with both round
       registers held at 0x8000 passed on the ECO netlist, and failed with
       the clip term put into the link after u_round.r_i[0], which the random
       shift alone passed
   * - DR-15
     - An incremental route also moves neighbouring wires and the clock
       trunks on M5 to M7, whatever their wire type, so it could not be
       claimed that every other net keeps its wiring, that the held layers
       are unchanged or that the lane table still holds. The lane bits have
       about 5.5 ps left at SS, and a metal-only change leaves no cell to
       trim a lane. The steps of the timing ECO script (fill removal, repair
       with SLVT, detailed placement) would change the base layers.
     - medium
     - The changed nets are routed in a scratch session from the DEF with
       every other net held as special wiring, and their wiring is spliced
       into the patched DEF. Only the layers that this keeps are listed as
       held. The ECO script is new and runs none of the timing ECO's steps.
     - The frozen-layout check of the release 1.2 sign-off configuration,
       with the base layers and the held layers. The count of rerouted nets
       (nets_rerouted) equal to the changed nets. The lane table at SS and
       FF on the ECO layout.
     - closed by R16: [frozen] 12 of 12 (base layers, V6 to M9 held), no cell
       added, removed, resized or moved, 81 nets rerouted, equal to the
       changed nets; every other net's wiring the same in the DEF; the lane
       margins unchanged at every pin at SS and FF
   * - DR-16
     - A spare cluster holds one cell of each of twelve kinds, seven of them
       gates with two or more inputs. The clip needs 30 two-input functions
       for both components (an AND of 15 literals and an OR each), and the ID
       gates and buffers come on top, so three or four clusters cannot hold
       it. AOI21, AOI22 and AO22 serve as NOR2 and OR2 only with inputs tied
       high through a spare inverter.
     - medium
     - The cells are counted by kind, the clusters are named from the spare
       report (the output rounding, the four lanes, the nearest grid
       clusters, and the cluster below the AXI slave for ID), and the
       function is mapped onto them, with wire length and timing estimated
       from that mapping, before the script is written. That takes five
       clusters or more.
     - The spare usage table of the ECO (cell, cluster, function, net).
       Setup at SS and hold at SS and FF on the changed paths.
     - closed by R16: 32 cells of nine clusters, mapped before the script
       (runs/R16-release-1.2-eco.rst); patched paths +141.7 ps setup at SS,
       +109.7 ps and +49.6 ps hold at SS and FF at worst
   * - DR-17
     - Every testbench run compares ID with version 1. The pass-through run
       compares the output with the input bit for bit and drives 0x80008000,
       the overflow run expects -32768, and the random stream sends -32768
       in about 3% of samples. On the release 1.2 RTL the testbench, the
       gate-level simulation and the mutants would all fail. The testbench
       already has the twelve runs allowed.
     - medium
     - The testbench patch changes the ID value, the pass-through
       comparison, the overflow targets and the reference for -32768. The
       directed samples (each component at the negative clip, at an exact
       -32768, at -32767 and at the positive clip) go into the existing
       pass-through and overflow runs, and every run stays under 40 s. The
       specification's pass-through section changes with them (Sankuru-DPD
       specification, section 4.11).
     - The patched testbench on the patched RTL, which must pass, and on the
       release 1.1 RTL, which must fail. Mutants drawn on the patched RTL.
     - closed by R16: bench 16 of 16 and gatesim 24 of 24 on the patched RTL
       and the ECO netlist, every run under 40 s; the patched bench failed
       (BENCH FAIL) on the release 1.1 RTL; mutants 30 of 30 and 20 of 20 on
       the patched RTL, one in the new term, caught
   * - DR-18
     - Bits 5 and 4 of the local read data also carry capture_post[5:4] for
       CAP_POST, and bit 4 carries wrapped for CAP_STATUS. Bit 5 driven by
       the bare ID decode makes CAP_POST read wrong. The interface table gave
       taps 5 and ID 0x44504415, which is wrong at FIR_TAPS = 6.
     - low
     - Bit 5 becomes (ID decode) OR (CAP_POST decode AND capture_post[5]),
       and bit 4 loses only its ID term. The interface gives version 2, taps
       6 and 0x44504426 (Sankuru-DPD interface, section 5.2).
     - Equivalence of the local read data. The testbench's ID and CAP_POST
       reads.
     - closed by R16: equivalence by sign-off and by the project's recipe on
       the ECO netlist; ID 0x44504426 and CAP_POST read back in the bench and
       the reset simulation
   * - DR-19
     - Folding the release 1.2 patch changes tb/dpd_tb.sv, so a fold landed
       alone fails CI's lock check against the locked release 1.1 bench, and
       make ci would still apply the patch to the already patched RTL and
       stop. With the locked bench renewed, a rebuild of an older release
       fails sign-off's lock item.
     - high
     - The locked bench becomes release 1.2's bench before the revision
       starts. The first landing folds the patch and takes the patch and the
       release 1.1 ECO build out of make ci in the same commit. The locked
       outline ceiling stays, and the die goal goes into the project's own
       configuration. The README says that older releases rebuild from their
       commits with the lock item failing on the bench alone.
     - CI of the folding commit (lock, bench, mutants, coverage); the bench
       on the folded RTL
     - closed: the bench on the folded RTL passed (lock 3 of 3, design 14
       of 14, bench 16 of 16, latency 27), and CI (.ci/run from a fresh
       clone of 50ce1ce, the landing that holds the fold, with an empty
       HOME) passed in 27 min 40 s with bench, coverage and mutants
   * - DR-20
     - The floorplan rounds the core height to whole 2.16 um steps. A die
       goal of 31,000 um² needs 6,600 um² at freeze, which rounds to 65 steps
       (a die of 31,416 um²) and misses the goal although every lever worked.
       Any freeze count from 6,576 to 7,177 um² gives the same outline.
     - medium
     - The goal is the 64-step outline, a die of at most 30,485 um² (core
       207.36 x 138.24 um), with a budget of 6,576 um² at freeze. Every lever
       is counted against that budget, and the 65-step outline is the
       fallback after three attempts (Sankuru-DPD specification, section
       18.1).
     - The freeze count and the floorplan report; die_area_um2 against the
       project's goal in sign-off
     - closed by R20: 6,560.9 um² at freeze gives 64 steps (64.48 before
       rounding), and sign-off read die_area_um2 30,485.0 within the goal
   * - DR-21
     - A cut moved behind the carry-propagate adder puts reduction and add
       in one stage, about 670 ps at SS against about 510 ps (DR-3), and a
       merged compress and sum stage takes about 550 ps. Closing either needs
       SLVT beyond the cap. One FIR stage fewer gives 26 cycles, the locked
       bench fails on latency, and the radio's timing advance moves.
     - medium
     - Every unit keeps its stage count and its carry-save stage boundaries.
       The area comes from registers on no stage boundary (per-macro write
       data and its muxes, coefficient fields registered twice) and from the
       number of multipliers (three per complex product).
     - The bench's latency figure (27); placed setup at SS after each lever;
       the SLVT share
     - closed by R20: latency 27, every stage boundary kept, setup +70.8 ps
       on register paths at SS and SLVT 0.34%; the adders that synthesis
       built as ripple chains were found at global route (R19) and bounded
       in synthesis
   * - DR-22
     - CI runs the floorplan script's chain check and the scan simulation on
       the placed layout with the table written at placement. After a
       re-stitch behind the clock tree one of them fails, the shipped chains
       are never checked in CI, and the next metal-only change's link check
       reads a stale table. Spare flops made after the placement stitch fail
       "scan flops on no chain". A link taken straight from a lane
       register's QN bypasses the split buffer that keeps the lane loads
       equal, on nets with 5.3 ps of hold and 5.5 ps of setup left at SS.
     - medium
     - The stitch after the clock tree is the only stitch of record. It
       writes the chain table, includes the spare flops and keeps each lane
       link behind its split buffer. CI's chain check and scan simulation
       read the routed layout, and the lane table is judged after the
       stitch.
     - Scan shift simulation and chain check on the routed layout in CI and
       in make signoff; the scan link check on the final chain table; the
       lane table at SS and FF
     - closed by R20 and the CI run of 9858192: scan shift through 16
       chains with the 88 spare flops, chain check and scan link check on
       the routed layout in both, both planted link faults caught, lane
       links behind their split buffers, lane table within the window at
       SS and FF
   * - DR-23
     - A capture armed for the frame trigger runs up to a frame (about 14.7
       million samples) and wraps thousands of times. One sample clips 5 ms
       before the trigger, none of the 4,096 stored samples clips, and
       clip_i reads 1. The plan gave as the flags' reason that software
       cannot find clips in the stored data, so a 1 would make it discard a
       clean capture.
     - high
     - The flags cover every sample written in the run. A 0 means that no
       stored sample clipped, and a 1 is a clip alarm for the run
       (Sankuru-DPD specification, section 19.1, and Sankuru-DPD interface,
       section 7.4). A flag that follows the stored samples needs a count of
       writes since the last clip (about 13 flops and 40 to 80 gates for
       each component) and is left to a later base-layer revision.
     - The interface table and text of CAP_STATUS; the bench's case of a
       clip early in a wrapping run, read after the stop
     - closed: the case passes on the patched RTL and fails on release
       2.0's (R23)
   * - DR-24
     - The output capture writes a word of two samples. The even sample
       only loads the low half of the write bus, and the macro write comes
       with the odd sample. A lone clip at position 0, or at any even
       position, leaves the flag at 0 if the set term is built on the macro
       write enables.
     - medium
     - The set term takes the enable that travels with each sample down the
       output capture's line (line_enable_q at the stage in step with the
       rounding registers), which lies about 85 to 100 um from u_round.
       The flags are placed beside it, and the clip of the sample crosses
       the band instead (Sankuru-DPD specification, sections 19.2 and 19.6).
     - The bench's lone clips at an even and an odd position, at position 0
       and on the sample written after a stop; setup at SS on the enable leg
     - closed: the cases pass; the set terms have +128.6 ps of setup at SS
       (R23)
   * - DR-25
     - If the equivalence trial does not match a spare flop to the RTL's
       register, the flop is renamed. The scan link check, the scan shift
       simulation and CI's chain check find flops by the names in the
       release 2.0 chain table, report the spare's old name as missing, and
       the ECO stops.
     - medium
     - If a rename is needed, the ECO writes its own chain table with the new
       names at the same positions, and every scan check of the ECO layout
       reads it. The renamed flops are listed, with that reason, as
       exceptions to the frozen-layout check (Sankuru-DPD specification,
       section 19.3).
     - Scan link check and scan shift simulation on the ECO DEF against the
       chain table; the frozen-layout check on the ECO layout
     - closed: no rename was needed, since both equivalence checks matched
       the spare flops (R22); the scan checks and the frozen-layout check
       pass on release 2.0's chain table (R23)
   * - DR-26
     - A spare map row names a spare flop. The spare script of release 1.2
       rejects it as in use, because its QN already drives the next flop's
       SI. It would next reject SI and SE as not on the tie net, and it
       connects each new function to a Y pin, which a flop does not have.
     - low
     - The spare script gains a flop row. D moves off the tie net, the new
       loads join the existing QN net, which is listed as changed, and CLK,
       SI and SE stay as they are (Sankuru-DPD specification, section 19.4).
     - The ECO's spare usage table (cell, cluster, function, net) and the
       scan link check after the edit
     - closed: the table lists four flops and 27 gates, the link check
       after the edit finds 0 faults, and a row that names a flop in use is
       refused (R23)
   * - DR-27
     - In R28d the read from a capture macro to its read register is
       364.1 ps of derated access and 80.4 ps of SLVT select and buffer,
       +3.6 ps with ideal clocks. The read registers are clocked through the
       capture unit's gate and the macro through its own gate, so they share
       no leaf, and about 6 ps of clock OCV and up to 20 ps of local skew
       take the margin. A macro pin that arrives later than its read
       registers fails at SS with no cell left to upsize. The plan bounded
       how early the macro clock may arrive, which is the side that helps.
     - high
     - Each capture macro's clock pin arrives at least 25 ps before its
       read registers at SS, within the 60 ps skew limit and the read's hold
       at FF (about 130 ps). The clock tree builds the lead (35 ps) and the
       clock report reports it. The read registers and their half select
       stand in the pin channel of their macro. If the lead cannot be held,
       the read becomes a two-cycle path from rd_out to the read registers,
       with its written reason and an assertion in the RTL that the
       testbench runs (Sankuru-DPD specification, sections 10.1 and 12.5).
     - The SRAM path report at SS and FF and the clock report of each
       capture macro pin against its read registers, on the first layout
       through the tree and on the routed layout
     - closed by R32b and R33: after the tree each capture macro leads its
       read registers by 30.7 to 39.7 ps at SS; on the routed layout the
       least lead is 30.0 ps at SS (18.2 ps at FF), the capture read has
       +76.3 ps of setup at SS and 93.5 ps or more of hold at FF, and skew
       with the SRAM pins is 55.4 ps at SS; no two-cycle path was needed
   * - DR-28
     - The plan's stage budget of 380 ps was 508.6 ps less uncertainty,
       setup and clock-to-output only. With 20 ps of local skew and about
       12 ps of clock OCV it is about 350 ps, and R28d's units, judged with
       ideal clocks, read about -39 ps (Horner), -28 ps (capture), -20 ps
       (sine table), -15 ps (rotator), -14 ps (magnitude squared) and -7 ps
       (FIR) once those are counted. The plan also asked the flow's aim to
       read within a few ps of the constraints, which removes the margin that
       kept repair ahead of the tree (R13: a share factor of 1.01 left
       global routing 90.5 ps short).
     - medium
     - A stage budget of about 350 ps. Placement is judged with 32 ps more
       setup uncertainty, and the cuts are extended until that figure is
       within about 5% of the period. The aim keeps its margin, and the cause
       of its -377.6 ps against -110.9 ps in R28a was found: 236.6 ps of the
       gap came from the crosstalk estimate on slow edges of long placed nets
       that repair had not sharpened, so the aim takes a coupling factor of
       1.25 until the tree is built (Sankuru-DPD specification, sections
       15.1 and 20.3).
     - Placement with the added uncertainty, slack by unit; the first layout
       through the tree with propagated clocks at SS, slack by unit, against
       it
     - closed by R32: at placement every datapath stage read -14.4 ps or
       better in J7 with the margin; after the tree, by the constraints at
       SS, every datapath unit reads +48.0 ps or better and the block
       +4.9 ps, and the flow's aim keeps its coupling factor of 1.25 with
       its cause found (run R31); sign-off reads +5.1 ps on the routed
       layout
   * - DR-29
     - The plan said that either grade fits the same slot. Release 2.x's die
       is 213.84 x 142.56 um (64 row steps). The grade's freeze count of
       7,499.4 um² gives 66 steps, a die of 220.32 x 146.88 um, with the pin
       centre lines moved (west and east from y 71.28 to 73.44 um, north and
       south from x 106.92 to 110.16 um). A chip top built for release 2.1
       cannot take it.
     - medium
     - The locked ceiling is the first frozen outline of the 1474.56 MHz
       grade (32,360.61 um²). The chip reserves the grade's own outline, and
       the integration notes give its pin table (Sankuru-DPD integration
       notes, section 15).
     - The grade's LEF size and pin centres against release 2.1's, in the
       integration notes
     - closed by R32b: the routed die is 220.32 x 146.88 um and its pin
       centres equal the placed ones given in the integration notes, with
       the centre lines as above
   * - DR-30
     - The plan kept flops and clock cells at LVT or RVT. The lane
       registers, the forwarded-clock inverter, the lane output buffers and
       the lane clock delay cells are SLVT by design, so that OCV takes less
       of the window. With LVT cells the path after the leaf grows, and the
       window's margin at SS falls from about 5.4 ps on each side to about
       2 ps.
     - low
     - The lane cluster's cells are exempt from the rule and stay SLVT by
       name. Elsewhere SLVT goes only to logic cells in the second pass of
       each setup repair (Sankuru-DPD specification, section 20.2).
     - The lane table at SS and FF on the first layout through the tree
     - closed by R32b: every lane cell is SLVT and no other flop, clock
       cell or hold cell (make slvt-share); the lane table passes at SS and
       FF with a spread of 4.0 ps at FF
   * - DR-31
     - The plan gave 1,024 capture read registers, where the cuts register
       16 x 32 = 512 flops (the study counts +514). It placed every miss in
       the first stage of a multiplier, where the magnitude squared, the
       first gain multiply-add and the rotation also miss in their add and
       saturation stage.
     - low
     - Both corrected in the plan. The specification gives 512 read
       registers and each unit's cuts with their judged slack (Sankuru-DPD
       specification, sections 5.1 and 20.1).
     - The area and flop report by unit of the cut netlist
     - closed at RTL freeze (ca602f8): the area report of the frozen netlist
       gives 1,212 flops in u_capture and 8,969 in all, and the synthesized
       netlist holds the 512 read registers of u_capture.macro_word_q
   * - DR-32
     - The plan's exception named only the capture macros' clock pins and
       the read register. Release 3.0 registers each select beside the data
       that it steers. With one read register the half select has one
       source for 512 multiplexer inputs in the 16 pin channels, about
       180 um out and 180 um back through a fan-out tree and the select
       levels. That is about 500 ps at SS against about 430 ps in one
       cycle, so the select paths would stay one-cycle paths and fail.
     - medium
     - The exception starts at every start point of the path, the macros'
       clock pins and the half and macro select registers, which load with
       the accepted read and hold until the next one. It ends at the data
       pins of the read register only, so that the load enable stays a
       one-cycle path. The RTL assertion read_multicycle_check covers the
       selects as well as the chip enables and the load edge (Sankuru-DPD
       specification, section 21.1).
     - make judge with the 32 ps margin on the RTL of lever 1, worst path
       into the read register by start point class (macro clock pin,
       select register, valid chain); the SRAM paths check on the routed
       layout; the planted load one cycle early
     - closed by R38 and R40: the functional constraints carry the
       two-cycle exception from the 16 macro clock pins and the select
       registers to select_data_q, read_multicycle_check runs in every
       testbench run, and the planted early load fails the testbench on it
       (make capture-early-load-case, run R37). The judge read +160.4 ps
       from the macro clock pins, +171.9 ps from the select registers and
       +111.6 ps from the valid chain with the 32 ps margin (R38). Routed,
       setup at SS and hold at FF read +218.7 and +135.9 ps from the macro
       clock pins, +263.3 and +88.6 ps from the select registers, and
       +181.2 and +115.0 ps from the valid chain into u_read_gate (R40)
   * - DR-33
     - The retiming proof of run R34 ties both copies' SRAM read data to
       one free word that may change in every cycle. Release 3.0 samples
       rd_out one edge after the access and release 3.1 two edges after,
       so the proof of the capture unit must end with a trace, and its
       rdata also differs in the cycle in which the new register loads.
       The random comparison passes only because the testbench's SRAM model
       holds rd_out, and the locked testbench never resets the core during
       an accepted capture read.
     - medium
     - The proof's SRAM model holds its read word between enabled accesses,
       which is stated as the proof's assumption with its reason. The
       capture unit is compared at its read answer and the block at its
       outputs. A planted load one cycle early fails the testbench through
       the RTL assertion, and the random comparison gains directed cases
       with a core reset in each cycle of an accepted capture read
       (Sankuru-DPD specification, section 21.3).
     - make retiming-proofs on the capture unit against 305f324, with the
       old model (trace expected) and the holding model (proof expected);
       the planted early load in the testbench; the read reset cases of the
       comparison
     - closed by run R37
   * - DR-34
     - The freeze budget of 166 um² was taken from the freeze count of
       ca602f8 (7,342.2 um²), which was synthesized with SLVT allowed.
       Synthesis maps to LVT and RVT only since fcb5686, and f2d0f9e
       changed the input unit, so the released netlist holds 43,172 cells
       against 42,901 at freeze, about 20 to 45 um² more. Against a margin
       of about 55 um² and a synthesis noise of about 35 um², lever 1 alone
       could leave 10 to 20 um².
     - medium
     - The baseline is make area-report at 305f324 with today's settings.
       The freeze count must fall below 7,176.1 um² by more than the noise
       before any layout, and levers 2 and 3 are carried until it does
       (Sankuru-DPD specification, section 21.2).
     - make area-report at 305f324 and at each lever's commit with the same
       settings, beside the floorplan log's cell area with scan flops
     - closed by R38: release 3.0's RTL gives 7,398.4 um² today, as the
       floorplan log of its release build does, and the frozen RTL
       (e0b56b3) gives 7,000.3 um², 175.8 um² below the threshold
   * - DR-35
     - The plan gave +2,122 flops and 1,610 flops of datapath cuts from the
       study R28d. The frozen RTL of release 3.0 holds 8,969 flops, 1,662
       more than release 2.1's 7,307, so the cuts are about 1,150 flops,
       and the 128 group registers date from release 1.0. With the study's
       figure the grade's added flops came to more than the 767 um² that 64
       steps need, which contradicted the plan's own reason for ruling 64
       steps out (the true figure is about 606 um²).
     - low
     - The figures are corrected in the plan, and lever 2 is sized from the
       datapath flops of the frozen RTL (Sankuru-DPD specification, section
       21.2).
     - make area-report by unit and kind at release 2.1's folded RTL and at
       305f324
     - closed by R38: with today's settings release 2.1's RTL holds 7,307
       flops and release 3.0's 8,929, of which 1,108 are datapath cuts and
       514 are the capture readback
