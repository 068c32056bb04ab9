.. ----------------------------------------------------------------------------
.. R1-first-synthesis.rst : first synthesis of the whole block
.. ----------------------------------------------------------------------------

=============================
R1  First synthesis, 5 taps
=============================

The whole RTL was synthesized at the slow corner with FIR_TAPS = 5, with
registers kept for the RTL comparison and SLVT capped at 32%. The summary
read as follows.

::

  synth: 42123 cells of 6380.7 um2, 18 macros, 8015 flops, SLVT 5.0%, worst slack -110.2 ps
  Endpoint u_horner.u_phase_2.high_sum_q[7]$_DFF_P_/D, slack -77.2294
  Startpoint u_magsq.marker_q[2]$_DFF_P_/CLK, rising edge of clk_core

Cause. The worst path started at the coefficient marker, which selected the
new coefficient into the multiply-add in the same cycle as the partial
products, through a 35-load buffer. Fix. The Horner now loads each
coefficient register when the marker reaches the stage before its use, and
only the first step takes a3 and p2 through a bypass, so the marker drives
no product array. The following synthesis met the clock on the synthesis
layout estimate.

Size. The planning figure was 37,500 placed cells plus 9,300 a tap, or
84,000 at five taps. The datapath units synthesize to about 3,400 cells a
tap, so even six taps give about 46,000 synthesized cells. Six taps come
nearest the planned size, and FIR_TAPS was set to 6 for run R7.
