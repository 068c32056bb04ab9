.. ----------------------------------------------------------------------------
.. R43-release-3.2-mends.rst : RTL mends of release 3.2 and their sign-off
.. ----------------------------------------------------------------------------

=====================================================
R43  RTL mends of release 3.2 on release 3.1's layout
=====================================================

Three faults of release 3.1's RTL were mended: the FIR's rounding ties at
2 and 5 taps, the capture read check in shift mode, and the SRAM wrapper's
stated read contract. None of them changes the netlist that the block is
built with, so the run rebuilt release 3.1's layout from the files of
fbbcc3e, checked that the mended RTL synthesizes to the same netlist, and
judged the layout whole against the mended RTL from the files of 6710165,
whose rtl/ and constraints equal those of the release commit.

FIR rounding ties
=================

Stage 5 of the FIR added the last carry-save pair from bit 3 and kept only
the carry into bit 15, on the claim that columns 0 to 2 carry nothing. At
2 and 5 taps the tree's grouping leaves a carry row with bit 2 set beside a
sum row with bits in columns 0 to 2, so a carry out of column 2 was lost
and the sum came out 8 low at bit 3, which turns an exact tie into a
round-down. The stage now takes its lowest column from the constant
columns that the tree leaves, traced at elaboration through every level to
the last pair: column 2 at 2 and 5 taps, column 3 at 3, 4 and 6 taps. The
test (make fir-ties) drives random full-range taps with samples solved so
that every output is an exact tie, plus the two directed ties at 2 and 5
taps.

==========  ===========================  ===========================
FIR_TAPS    Before (bit 3 at every tap)  After
==========  ===========================  ===========================
2           699 of 1,991 ties wrong      1,991 exact
3           1,980 exact                  1,980 exact
4           1,970 exact                  1,970 exact
5           987 of 1,961 ties wrong      1,961 exact
6           1,950 exact                  1,950 exact
==========  ===========================  ===========================

The directed cases read y_i -1 for 0 at 2 taps and 0 for 1 at 5 taps
before the mend. The RTL of releases 2.1 and 3.0 fails the same way at 2
and 5 taps, and every release is built at 6 taps.

The multiply-adds, the magnitude squared and the rotator also register only
the carry below a rounding point. make low-cuts elaborates each unit at
every parameter set that dpd_top builds (read from the elaborated top) and
at FIR_TAPS 2 to 6, folds constants, and bounds the bits that each unit
drops below its first kept column. The unit proofs of run R37 compare
release 3.1 with release 3.0, which drops the same columns, so they show
the cuts unchanged, not exact; this bound is the evidence.

::

  low_cuts: fir 2 taps, y_I   kept from column 2, dropped at most 3 < 4, exact
  low_cuts: fir 6 taps, y_I   kept from column 3, dropped at most 7 < 8, exact
  low_cuts: mac (all four sets), result  kept from column 7, dropped at most 127 < 128
  low_cuts: magsq, u          kept from column 4, dropped at most 14 < 16, exact
  low_cuts: rotator, scaled I kept from column 5, dropped at most 31 < 32, exact
  low_cuts: rotator, Q carry from I  2 claims proved for every register state
  low_cuts: PASS

On the old stage 5 the bound reads 11 against 8 at 2 and 5 taps, and a
planted false carry equality in the rotator gives a model (make
low-cuts-case). The bound does not judge columns dropped at the top of a
row, which are range claims (the FIR's bit 36 of the third shared row, the
squares' bit 31, the top bits of one multiply-add set), and it covers only
the row wires that it lists.

Capture read check in shift mode
================================

read_multicycle_check was armed whenever the core reset was inactive. With
scan_en at 1 every clock gate is open, so select_data_q loads at every edge
and every macro is clocked, and the check stopped the simulation in the
first shift cycles. A random start state could also fire it before the
first reset, because its armed flag started at a random value. It is now
armed by two edges of core reset in func mode, disarmed by any edge with
scan_en at 1, and its history is cleared in shift.

=====================================  =====================  ==========
make shift-entry run                   Old check              New check
=====================================  =====================  ==========
capture read, then 100 shift cycles    load_only at 106.3 ns  pass
random start 1 to 4, no capture run    fires in all four      pass
early load after the return            fires in shift         stops on
                                                              load_cycle
=====================================  =====================  ==========

make shift-entry-case plants the old check and must stop on it. make
capture-early-load-case still fails the locked testbench on the early load.

SRAM wrapper
============

The wrapper's comment said that read data is valid only in the cycle after
a read. It now says that the word of the last access holds until the next
enabled edge and that the capture read samples it at the second edge
after the access. Comment only.

Netlist and layout
==================

The layout rebuilt from fbbcc3e in about 4 minutes at 8 threads gave the routed
DEF of release 3.1 (MD5 f0f1b1e0). Synthesis of the mended RTL gave a
netlist byte-identical to release 3.1's (MD5 2dcd738f, 41,416 cells of
6,414.5 um², 8,036 flops), so the layout stands for the mended RTL.

::

  figures: setup_slack_ns=0.00426 hold_slack_ns=0.005449 power_mw=160.87
  cell_area_um2=7850.7 die_area_um2=31416 synth_cells=41416
  PASS  mutants      2 of 2 items passed, 1083 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpd_top_1966: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat
  timing, largest difference 15.5 ps)
  shift_entry: PASS
  fir_ties: PASS 9852 outputs exact at 2 to 6 taps

Sign-off took 18 minutes with six cores, and every own check of make
signoff passed on the same layout; make low-cuts ran from the later head,
whose RTL is the same. The figures equal those of R40.

Not run here: the block at 2 or 5 taps through its ports (the ties were
tested at the FIR), a layout at any tap count but 6, the retiming proofs,
the random comparison and the further DRC draws.
