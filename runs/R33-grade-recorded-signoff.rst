.. ----------------------------------------------------------------------------
.. R33-grade-recorded-signoff.rst : recorded sign-off of dpd_top_1966
.. ----------------------------------------------------------------------------

=============================================
R33  Recorded sign-off of dpd_top_1966
=============================================

The routed layout of run R32b was judged again by the whole sign-off run
with its figures recorded, from the files of commit 8727836, whose layout
inputs equal those of eb089f3 that built it:

::

  signoff run signoff/dpd_top_1966.toml -j 6 --record

It ended with SIGNOFF PASS dpd_top_1966, 28 items passed, and wrote the
grade's rows into runs/signoff.csv (commit 305f324). The record item is not
applicable in a recording run, and frozen, antenna, rebuilt, levels and
faults have nothing to judge here. The run took 42 minutes beside four DRC
draws and two other jobs.

::

  PASS  slack        36 of 36 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: bench_latency_cycles=27 bench_samples_per_cycle=1 synth_cells=43172
  die_area_um2=32361 core_area_um2=30485 cell_area_um2=8184.5
  wire_length_um=3.2294e+05 power_mw=162.58 period_ns=0.50863
  setup_slack_ns=0.005073 hold_slack_ns=0.001017 timed_endpoints=38746
  exceptions=10 excepted_endpoints=108 max_delays_ns=1.5259 multicycles=-1
  throughput_msps=1966.1
  SIGNOFF PASS dpd_top_1966: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every figure equals that of the unrecorded run of R32b on the same layout.
The project's power goal of the grade (at most 170 mW) was added to the
configuration after this run, with the rows, and is first judged by the
release run. The exceptions item notes the two lane multicycles as in need
of the project's own proof, which the lane table gives at SS and FF, as in
every release since 1.0.
