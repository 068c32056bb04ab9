.. ----------------------------------------------------------------------------
.. R44-release-3.2.rst : release run of release 3.2 from a fresh clone
.. ----------------------------------------------------------------------------

===================================
R44  Release run of release 3.2
===================================

Release 3.2 is commit d0a886e. A fresh clone of it, with an empty build
folder, ran

::

  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

which rebuilt the block from synthesis, made the views and the picture,
ran the whole sign-off with the release bars and then every own check on
the same layout. It took 1,822 s (30 minutes) and make exited 0. CI ran
from another fresh clone of the same commit beside it, with an empty
HOME, and passed in 905 s (15 minutes), the FIR tie test, the shift entry
test and the low cut bound with their planted faults among its steps.

::

  PASS  coverage     3 of 3 items passed, 541 s
  PASS  mutants      2 of 2 items passed, 1020 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS dpd_top_1966: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults
  equivalence: PASS final.v equal to the RTL, scan_en at 0
  abstract_check: PASS (ss, ff: 1016 figures within tolerance of the flat
  timing, largest difference 15.5 ps)
  capture_early_load_case: PASS (the check failed on the bad input)
  shift_entry: PASS
  fir_ties: PASS 9852 outputs exact at 2 to 6 taps
  low_cuts: PASS

The report's release flag is true and no item was left unrun. The routed
DEF and netlist equal those of release 3.1 (runs R40 and R41, MD5 f0f1b1e0
and 0faf1028), so the picture is R40's and every figure of R40 holds for
this release: setup +4.3 ps, hold +5.4 ps, 160.9 mW at TT on the workload,
die 31,415.8 um², lines 99.34% and branches 99.14% covered, mutants 30 of
30 and 20 of 20. The GDS equals R43's record for record but for the time
stamps of its library and cell headers.

Not run here: the retiming proofs (run R37), the random comparison and
the further DRC draws (run R42), which are not part of make signoff, and
any layout at a tap count other than 6.
