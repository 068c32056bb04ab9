.. ----------------------------------------------------------------------------
.. R2-first-placement.rst : first placement on the planned floorplan
.. ----------------------------------------------------------------------------

============================
R2  First placement
============================

The outline was sized at 66% of the measured cell area (flops counted as
scan flops) plus the 18 macros, 3:2 wide: a 217.08 x 144.72 um die. The
macros stand in two rows of nine with the capture pairs facing across 8 um
channels and the coefficient banks at the row centres; scan flops were
swapped after the floorplan and 16 chains stitched after global placement.

.. image:: images/place.png
   :width: 450

============================================  =========================
Figure                                        Value
============================================  =========================
placed cells                                  46,681
cell area                                     7,289 um²
utilization                                   67.6%
WNS at SS, ideal clocks                       +33.5 ps
WNS with the sign-off estimate of the tool    -146 ps
scan chains                                   15 of 522 flops, 1 of 94
============================================  =========================

Cause. The paths that missed under the sign-off estimate all ended on
``u_capture.group_data_q``: the readback word select drove long buffer
chains across the macro groups. Fix. The select is now pre-decoded one-hot
and pipelined per group, and the request decode on clk_core is registered
before use. The later placements of R4 to R6 show no path of that kind.
