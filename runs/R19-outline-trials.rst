.. ----------------------------------------------------------------------------
.. R19-outline-trials.rst : layouts of the 64-step outline before the freeze
.. ----------------------------------------------------------------------------

=====================================================
R19  The 64-step outline, trials to global route
=====================================================

Before the outline of release 2.0 was fixed, the reduced RTL was laid out
at 64 row steps (CORE_HEIGHT = 138.24, core 207.36 x 138.24 um) to global
route, to see whether the middle band routes and whether placed timing at
SS is within reach. Each trial was built with 4 or 6 layout threads from
the files of the commit named, with CORE_HEIGHT given on make's command line
and the placement stitch of the scan chains that R18 later replaced.

.. image:: images/r19_o64_place.png
   :width: 420

The picture is the placement of the last trial (d). The middle band is
54 um high, against 58.6 um at 66 steps.

Results
=======

The four trials are listed below. Setup is the flow's figure at SS after the
timing repair on the global routes, and the congestion figure counts the
global-route edges over the share kept for detailed routing.

=====  =======  ===========================  ========  =========  ========  =========
Trial  Commit   RTL                          At        Setup SS   Hold FF   Edges
                                             freeze
=====  =======  ===========================  ========  =========  ========  =========
a      8f595a7  folded source                7,553.9   -12.3 ps   +5.0 ps   36
b      c487801  capture levers               6,915.2   -53.0 ps   +2.9 ps   25
c      bd6b78c  every lever of the first     6,669.3   -88.5 ps   +1.7 ps   44
                round                                  (stopped)
d      f44269d  c with the synthesis bound   6,715.0   -24.0 ps   +6.0 ps   24
=====  =======  ===========================  ========  =========  ========  =========

Trial a, with the unreduced cells at 74.9% of the core after repair, routed
globally with 71 tracks of overflow left on 71 edges, against 93 edges over
the share in release 1.1's layout at 66 steps, so the outline itself is
routable.

Trial c stopped at the flow's gate, which starts detailed routing only
within 68 ps of setup. Its worst endpoints were the new adders:

.. code-block:: text

   u_fir.z_sum_q[17]/D                        -88.46 (VIOLATED)
   u_fir.sum_q_q[23]/D                        -79.51 (VIOLATED)
   u_fir.sum_i_q[23]/D                        -75.09 (VIOLATED)
   u_horner.u_gain_3.g_cut.quotient_q[19]/D   -72.31 (VIOLATED)
   u_coef.tap_sum_q[71]/D                     -68.59 (VIOLATED)

The path to u_fir.z_sum_q[17] passed 17 full-adder and majority cells in a
ripple chain, 600 ps from the rotator's output register. Synthesis picks an
adder's form from its own delay estimate, which had read this chain within
the clock, and repair cannot rebuild it. A bound of 460 ps in synthesis
alone on the registers behind these adders (SYNTH_TIGHT_REGISTERS) gave
carry networks of 9 to 13 levels for 45.7 um² at freeze, and trial d then
read -24.0 ps at global route. Its worst endpoints were the capture read
registers behind the SRAMs (-24.0 ps) and the FIR stage-2 rows (-18.4 ps),
which the flow's later steps closed in R20.

Notes
=====

The trials stopped at global route, so no detailed routing, extraction or
sign-off check was run on them. Trial b's worse figure comes from a
different placement of the same FIR and Horner paths, not from the capture
change, whose own paths had more than 100 ps left.
