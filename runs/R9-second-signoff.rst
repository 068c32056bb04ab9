.. ----------------------------------------------------------------------------
.. R9-second-signoff.rst : whole sign-off run after the leaf and M8 fixes
.. ----------------------------------------------------------------------------

=============================================
R9  Second whole sign-off run, frozen outline
=============================================

The layout was rebuilt from synthesis with the files of commit 98a6b64, the
first with the RTL frozen and the core height fixed at 142.56 um, and judged
by the whole sign-off command in both modes with --record, then by the
project's own checks (make signoff). The flow took 10 minutes at 8 threads
and the sign-off command 32 minutes at 6 cores.

.. image:: images/final.png
   :width: 450

The verdict was SIGNOFF FAIL, for reasons of configuration only. The
checks that R8 could not run now passed their items: rtl and equiv proved
81 outputs, 8,392 registers and 1,350 macro inputs equal, gatesim passed
the twelve runs on the synthesized and the final netlist from four start
states each, every one of 66,678 loaded nets had parasitics, and the deck
found no violation in the windows that it ran. The failures were these.

- Every pending row left from R8 had nothing under it, and each check
  failed on its own row.
- structure found two constant outputs and four unread inputs:

  ::

    fail constant_output: 2 constant outputs not listed under [[allow]]
         what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
    fail unread_input: 4 unread inputs not listed under [[allow]]
         what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]

  Both are as specified. The slave answers only OKAY and SLVERR, and the
  registers are 32-bit words, so the byte address bits are ignored. They are
  now listed under [[allow]] with those reasons.
- crossings failed the reset entry of the shift mode, which matched
  nothing, since the shift mode is not searched for crossings. The entry
  was removed.

The sign-off figures of this run are below.

==========================================  ====================  ===========
Item                                        Figure                Limit
==========================================  ====================  ===========
setup, func, SS, register to register       +77.8 ps              0
setup, func, SS, lane outputs               +4.3 ps               0
hold, func, SS, lane outputs                +5.5 ps               0
hold, func, FF, register to register        +10.1 ps              0
hold, shift, FF                             +10.1 ps              0
clk_core skew (clocks check)                24.7 ps               60 ps
clock slew at TT                            37.7 ps               60 ps
static IR drop, VDD / VSS                   0.49% / 0.52%         3%
power at TT, workload                       189.0 mW
die area                                    32,360.6 um2
placed cells, utilization                   58,731, 70.4%
router violations, DRC markers judged       0, 0
==========================================  ====================  ===========

The worst paths named by the slack check:

::

  setup/func/SS        +77.8 ps  in_valid to u_input.x_q[2]$_DFF_P_/D
  output_setup/func/SS  +4.3 ps  g_lane[1].u_lane.dac_data[7]$_DFF_P_/QN to dac_data[15]
  output_hold/func/SS   +5.5 ps  g_lane[3].u_lane.dac_data[4]$_DFF_P_/QN to dac_data[28]
  hold/func/FF         +10.1 ps  u_magsq.u[17]$_DFF_P_/QN to u_horner.u_phase_1.high_carry_q[8]$_DFF_P_/SI

The own checks all passed on this layout. The clock report read clk_core
skew 25.4 ps at SS and 19.5 ps at FF over all 8,316 sinks, insertion
235.7 ps and 138.3 ps, and clk_cfg's mean 6.9 ps and 1.5 ps from clk_core's.
The lane table put every lane bit inside [-22, +10] ps at both corners
(-16.4 to +5.9 ps at SS, -8.5 to +4.7 ps at FF), with lane means within
3.4 ps of each other. SLVT was 0.32% of the cells. The four-state reset
simulation, the scan shift simulation of all 16 chains and the equivalence
of the routed netlist to the RTL passed.

The drop read 0.5%, against 2.1% in the flow's estimate at placement (R3),
because sign-off feeds each rail at all 20 of its M9 pin shapes. The drop in
the chip grid up to those pins is the chip's to budget (integration notes,
section 6). The deck ran on 69 of the die's 345 windows, as it draws them.
