.. ----------------------------------------------------------------------------
.. R13-sram-gates.rst : first layouts with the SRAM clock gates
.. ----------------------------------------------------------------------------

==================================================
R13  SRAM clock gates, first layouts
==================================================

Release 1.1 puts a clock gate in front of each SRAM clock pin (Sankuru-DPD
specification, section 12.3). R13 covers the analysis of the layout flow's
reading of the SRAM read path on the release 1.0 layout and the layouts
that led to the clock tree step of release 1.1. Each layout was built from
the gated RTL of commit 8c066c2 with 8 layout threads, and only the clock
tree script and its settings changed between them. Their figures are the
flow's own final report, at SS for setup and FF for hold, unless named
otherwise.

The flow's SRAM read path
=========================

In release 1.0 the flow's final report read the worst SRAM read path at
+5.3 ps, and a plain one-corner session on the same files at +91.7 ps, with
longer delays in every stage. The number of corners is not the cause. The
flow's timer foretells sign-off with a margin on late data: it adds
crosstalk as sign-off estimates it, and by default a factor of 1.15 on late
data in a design with clock gates or latches, which dpd_top has had from
its first RTL. The plain session, like make macro-paths, has neither. On
the R12 layout, in one session with both corners, the worst SRAM read path
and the worst clk_core path read as below.

=========================================  ===============  ==============
Timer setting                              SRAM read path   clk_core, SS
=========================================  ===============  ==============
As the flow sets it                        +5.3 ps          +5.3 ps
Factor 1.01 on late data                   +23.1 ps         +16.6 ps
Factor 1.01, no crosstalk                  +71.3 ps
Margin off                                 +83.5 ps         +24.8 ps
=========================================  ===============  ==============

The clk_core column includes the lane ports, which the flow's report
otherwise lists apart. Sign-off read the same layout at +68.6 ps register
to register and, on the first gated layout below, +38.8 ps for every setup
path but the lanes' (+4.7 ps). The flow is therefore 30 to 60 ps on the
safe side of sign-off for register paths. The factor is a margin of the
flow and not a fault of its set-up, and it was left as it is: layout B
below set it to 1.01, and timing repair then built a chain of 25 buffers on
the capture's word select and missed by 90.5 ps at global routing.

Layouts
=======

The table lists the layouts in the order in which they were built. Layout G
was built in a second build folder with 7 threads beside the others, so its
placement differs slightly.

=====  ====================================  =========  ========  ========  ========
Run    Clock tree and ECO                    Spread,    Setup     Setup     Hold,
                                             SS         WNS, SS   TNS       FF
=====  ====================================  =========  ========  ========  ========
A      gates wired to the tree nets          35.5 ps    -14.1 ps  -117.5    +5.0 ps
B      A, factor 1.01 on late data           37.0 ps    -90.5 ps  at GR     stopped
C      A, tree skew bound 30 ps              35.5 ps    -14.1 ps  -117.5    +5.0 ps
D      one feed buffer a quarter             26.1 ps    -3.4 ps   -3.4      +5.0 ps
E      D, macro pins 10 ps ahead of mean     110.6 ps   -21.8 ps  routed    stopped
F      E, port net excluded                  n/a        n/a       n/a       stopped
G      D, 5 ps ahead, ECO with SLVT          24.6 ps    -0.1 ps   -0.1      +6.2 ps
H      D, ECO with SLVT                      24.2 ps    -0.2 ps   -0.2      +5.0 ps
I      H, ECO aims 5 ps beyond 0             24.2 ps    +5.4 ps   0         +5.0 ps
=====  ====================================  =========  ========  ========  ========

B stopped at global routing, where its figures are taken, and E after
detailed routing. F was stopped in the clock tree step, when its search took
the root buffer's net for a feed. Before its ECO, G read -7.6 ps and
-9.6 ps of TNS.

.. image:: images/r13a_final.png
   :width: 450

Layout A is shown above. It joined each gate's clock pin straight to the
register tree net at which its macro pin arrived nearest the register
mean. All 18 gates landed on the four nets of the second level, with wires
of up to 50 um from the central band to the macro rows above and below it.
Measured on the tree stage's database at SS, the gates' wires moved the
latest register from 227.7 to 250.5 ps. The worst paths were an SRAM read
path and a dpd_horner path, each with about 37 ps between launch and
capture clocks. Sign-off's slack and electrical checks nevertheless passed
on this layout (``--only slack,clocks,electrical``):

::

  pass setup/func/SS: 0.038845 ns (at least 0), in_valid to u_input.x_i[15]$_DFF_P_/D
  pass output_setup/func/SS: 0.004718 ns (at least 0), g_lane[3].u_lane.dac_data[7]$_DFF_P_/QN to dac_data[31]
  pass hold/func/FF: 0.010444 ns (at least 0), u_capture.macro_wdata_q[704]$_DFFE_PP_/QN to u_capture.macro_wdata_q[707]$_DFFE_PP_/SI
  PASS  electrical   13 of 13 items passed, 343 s
  PASS  slack        36 of 36 items passed, 344 s

The clock report of layout A put the macro pins from -11.0 to +8.3 ps of
the flop mean at SS with a worst macro clock transition of 66.3 ps, and
make macro-paths read the gate enables at +141.7 ps setup at SS. The enable
shares its net with ce_in, and two hold delay cells for ce_in sat on it.

Layout C showed that the tree builder's skew bound was not the cause: at
30 ps the tree was the same. Layout D gives the gates of each quarter of the
core one feed buffer at their centre, so that a tree net carries one buffer
pin in place of up to six long wires. The register mean moved 8.2 ps at SS,
the spread fell to 26.1 ps, and one SRAM read path was left at -3.4 ps.
Layouts E and F asked the macro pins to arrive ahead of the mean. The search
then took the port net and then the root buffer's net for two feeds, which
delayed every register with the macros (the register mean moved by 65 ps in
E), so the lead was dropped and the port net stays excluded.

The last misses sit on SRAM read paths, whose macro access is fixed, with
three gates after it. The ECO on the routed layout may now swap cells on
failing paths to their SLVT twins, which took layout G from -7.6 to -0.1 ps
and layout H from -3.4 (before the ECO, -6.8 ps after routing) to -0.2 ps.
The ECO times its own extraction, which read the last path 0.2 ps better
than the final report, so it now aims 5 ps beyond zero. Layout I, from the
files of commit 4800020, has +5.4 ps of setup at SS and +5.0 ps of hold at
FF in the flow's timer, with 0 router violations and 0 antennas, and SLVT
at 0.45% of cells. Its clock tree step reported:

::

  cts: feed sram_feed_north_west of 5 gates from clknet_1_0_0_clk_core, BUFx10_ASAP7_75t_L, worst macro +4.3, -1.3 ps from the mean
  cts: feed sram_feed_north_east of 4 gates from clknet_leaf_1_clk_core, BUFx16f_ASAP7_75t_L, worst macro +0.7, -5.1 ps from the mean
  cts: feed sram_feed_south_east of 4 gates from clknet_leaf_0_clk_core, BUFx12f_ASAP7_75t_L, worst macro +11.0, -0.2 ps from the mean
  cts: feed sram_feed_south_west of 5 gates from clknet_1_0_0_clk_core, BUFx16f_ASAP7_75t_L, worst macro -2.2, -4.4 ps from the mean
  cts: register mean at slow 211.1 ps before the SRAM gates, 219.3 after
  cts: register mean at fast 123.6 ps before the SRAM gates, 127.6 after

Layout I is the layout of the sign-off run R14, which rebuilt it from
synthesis with the same files.

Not checked
===========

Layouts B to H were judged by the flow's own reports only. The one-session
timer readings of the first table were made in a scratch session on the R12
databases and are not reproduced by a make target.
