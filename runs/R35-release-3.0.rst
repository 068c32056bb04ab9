.. ----------------------------------------------------------------------------
.. R35-release-3.0.rst : release run of release 3.0
.. ----------------------------------------------------------------------------

==========================
R35  Release run of 3.0
==========================

Release 3.0 is commit 305f324. The release run rebuilt it from a fresh
clone of that commit with an empty build folder and judged it with the
release bars:

::

  git clone <repository> rel30 && cd rel30 && git checkout 305f324
  make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release

It ended with SIGNOFF PASS dpd_top_1966, 29 items passed, release true and
nothing not run, and make exited 0, so every own check of the commit passed
on the same layout. The run took 62 minutes on 15 cores, beside four DRC
draws of the same layout's GDS. The last lines of the
sign-off follow.

::

  PASS  slack        36 of 36 items passed, 917 s
  PASS  gatesim      24 of 24 items passed, 1933 s
  PASS  drc          3 of 3 items passed, 2046 s
  PASS  mutants      2 of 2 items passed, 2066 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_latency_cycles=27 bench_samples_per_cycle=1 synth_cells=43172
  die_area_um2=32361 core_area_um2=30485 cell_area_um2=8184.5
  wire_length_um=3.2294e+05 power_mw=162.58 period_ns=0.50863
  setup_slack_ns=0.005073 hold_slack_ns=0.001017 throughput_msps=1966.1
  SIGNOFF PASS dpd_top_1966: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

The routed DEF equals that of R32b and R33 (MD5 c4e4bac7), and the GDS
holds the same layout (KLayout's layout comparison found no difference;
the files differ in their date stamps). The goals item judged the
project's power goal (162.6 mW against at most 170 mW) and the locked die
ceiling, and the record item held the run to R33's rows.

Own checks
==========

The own checks of make signoff ran on the release layout and each passed:
the clock report (skew with the SRAM pins 55.4 ps at SS and 42.4 ps at FF,
insertion 245.9 and 149.4 ps, every capture macro at least 30.0 ps ahead
of its read registers at SS), the SRAM paths (capture read +76.3 ps at
SS, least hold into a macro +62.5 ps at FF), the lane table at SS and FF,
the cell report, the SLVT share by stage (0% to placement, 18.8% after the
tree, 16.4% final, none on a flop, clock or hold cell), the hold cells by
endpoint class (767 at flop D pins, 158 at scan SI pins, 722 at SRAM pins,
0 at ports), the reset simulation of the RTL, the synthesized and the
routed netlist, the scan shift simulation (16 chains, 853 cycles), the
scan links against the chain table, the equivalence recipe (routed netlist
equal to the RTL, scan_en at 0) and the abstract check (1,016 figures,
largest difference 14.8 ps).

DRC windows
===========

The deck judges a sample of the die's windows in each draw, 69 of the 345
on the grade's die. The record run's own draw (R33) and eight further
draws of the same layout's GDS (seeds 1 to 8, make drc-draws) judged 200
windows (58.0%) and found no marker. Every window of the die holds the
block's wiring. The 145 left are listed with their reason in
signoff/drc_unjudged/dpd_top_1966.txt (141 over an SRAM, 4 at the ends of
the middle band's outer rows), and the map passes with its two planted
faults. The map of the judged windows follows, north on top, X judged and w
listed.

::

  row 14  wwXwwwXXwXXwXXXXXXwwXXw
  row 13  XwXwXwXwwXXwXwwXwwwwXww
  row 12  wwwwwwwwwXXwwwwwwwwwXww
  row 11  wXwwwwwwXXXwXXwXwwwwXww
  row 10  wwXwXXXwwXXXXXXXXwXwXww
  row  9  wXXXXXXXXXXXXXXXXXXXXXw
  row  8  XXXXXXXXXXXXXXXXXXXXXXX
  row  7  XXXXXXXXXXXXXXXXXXXXXXX
  row  6  XXXXXXXXXXXXXXXXXXXXXXX
  row  5  wXXXXXXXXXXXXXXXXXXXXXw
  row  4  wwXXXXXXXXXXXXXwXwXXXXw
  row  3  wwwXwwwwwXXXXXwwXwwwwXw
  row  2  wwwwwwwwwwwwXXwwwwwwwww
  row  1  wwXwwwwwwwwwwXwwwwwwXwX
  row  0  wwXwwwXXwwXwXXwXwwXXXww

Not run by this run: the retiming proofs and the random comparison of run
R34, the planted mutants of release 2.1 (make mutant-cases) and the
placement judge, which are make targets of later commits or not own checks
of make signoff. The flow gate's two listed rows (the flow's two-corner
hold reading of -0.3 ps on one west input) stay open; sign-off reads that
hold as met.
