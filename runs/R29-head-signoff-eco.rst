.. ----------------------------------------------------------------------------
.. R29-head-signoff-eco.rst : release 2.1 sign-off with the new bench
.. ----------------------------------------------------------------------------

========================================
R29  Release 2.1 sign-off at head
========================================

The release 2.1 bench gained five tests and took its ID code, latency,
clock period and reset lengths from the model (run R25), and the own
checks gained the planted mutants and the equivalence recipe with
synthesis stages (run R26). This run judged release 2.1 again with them,
from the working tree at commit fa7f5a5, whose Makefile, flow, patch and
tools are those of the commits up to c5503f4 (the later commits of that
step change only records). The build folder held earlier results, and
make signoff-eco clears the stamps, so release 2.0 was rebuilt from
synthesis. It took 62 minutes 26 seconds on 15 cores shared with DRC draws
and proofs of other runs (8 layout threads, 6 sign-off cores):

::

  make signoff-eco THREADS=8 SIGNOFF_CORES=6

No file of rtl/, no constraint and no layout script changed, and both
layouts are those of R23: the release 2.0 DEF has R20's MD5 (442f57aa),
and the ECO DEF R23's (56cc05bd). The layout picture is therefore that of
R23 (runs/images/r23_final.png). The command's verdict:

::

  PASS  design       14 of 14 items passed, 204 s
  PASS  frozen       12 of 12 items passed, 253 s
  PASS  slack        36 of 36 items passed, 422 s
  PASS  equiv        6 of 6 items passed, 661 s
  PASS  coverage     3 of 3 items passed, 1408 s
  PASS  gatesim      24 of 24 items passed, 1502 s
  PASS  mutants      2 of 2 items passed, 1841 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run was made without --release, so report.json gives release false;
nothing was left not run. The record check held the run to R23's rows of
runs/signoff.csv, which were not replaced: every recorded figure is
equal to R23's (power 115.56 mW, setup +5.5 ps, hold +5.4 ps, 39,445
synthesized cells).

Own checks
==========

Every own check passed:

::

  clock_report: PASS at ss
  clock_report: PASS at ff
  lane_table: PASS at ss
  lane_table: PASS at ff
  cell_report: PASS
  scan_shift: PASS (16 chains, 744 cycles at scan_clk)
  scan_links: PASS (final.def against scan_chains.tsv)
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat timing, largest difference 12.2 ps)
  eco_paths: PASS at ss
  eco_paths: PASS at ff
  eco_bench_case: PASS (the check failed on the bad input)
  eco_mutant_coef_address_case: PASS (the check failed on the bad input)
  eco_mutant_horner_marker_case: PASS (the check failed on the bad input)
  eco_mutant_capture_read_case: PASS (the check failed on the bad input)
  eco_mutant_fir_encode_case: PASS (the check failed on the bad input)
  eco_mutant_capture_reset_case: PASS (the check failed on the bad input)

The masks were those of R23 (M1 to M6 and V1 to V5), and the planted faults
of the scan links and the spare script failed as they must.

=============================  ===================  ===================
Figure                         R23                  R29
=============================  ===================  ===================
Coverage, lines / branches     99.30% / 99.13%      99.30% / 99.13%
Mutants, all / control         30 of 30, 20 of 20   30 of 30, 20 of 20
Bench items                    16 of 16             16 of 16
Planted mutants caught         none planted         5 of 5
Equivalence recipe             no hints, 1 pass     stages as hints, 1 pass
=============================  ===================  ===================

Not run here
============

The release bars were not used, and no further DRC draw ran within this
run (run R27 made them). The scoped mutant proofs (make
eco-mutant-proofs) are not among the own checks, since three of the four
end with no answer (run R25).
