.. ----------------------------------------------------------------------------
.. R41-release-3.1.rst : release run of release 3.1 from a fresh clone
.. ----------------------------------------------------------------------------

===================================
R41  Release run of release 3.1
===================================

Release 3.1 is commit 9c8a9a8. A fresh clone of it, with an empty build
folder, ran

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

which rebuilt the block from synthesis, made the views and the picture,
ran the whole sign-off with the release bars and then every own check on
the same layout. It took 2,939 s (49 minutes) and make exited 0. CI ran
from another fresh clone of the same commit beside it, with an empty
HOME, and passed in 1,544 s (26 minutes).

::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpd_top_1966: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  clock_report: PASS at ss
  clock_report: PASS at ff
  lane_table: PASS at ss
  lane_table: PASS at ff
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat
  timing, largest difference 15.5 ps)
  capture_early_load_case: PASS (the check failed on the bad input)

The report's release flag is true and no item was left unrun. The routed
DEF and netlist equal those of the recorded run R40 (MD5 f0f1b1e0 and
0faf1028), so the picture is R40's, and every figure of R40 holds for the
release: setup +4.3 ps, hold +5.4 ps, 160.9 mW at TT on the workload
against the goal of 162.6 mW, die 31,415.8 um² against the goal of
31,415.82 um², and the record check passed on R40's 19 rows.

Not run here: the retiming proofs (run R37), the random comparison and
the further DRC draws (run R42), which are not part of make signoff.
