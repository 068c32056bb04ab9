.. ----------------------------------------------------------------------------
.. R10-signed-off.rst : whole sign-off run that passed
.. ----------------------------------------------------------------------------

=================================
R10  Whole sign-off run, passed
=================================

The layout was rebuilt from synthesis with the files of commit 09b2b3c and
judged by the whole sign-off command in both modes, then by the project's
own checks (make signoff, 8 layout threads, 6 sign-off cores). The flow took
10 minutes and the sign-off command 26 minutes. The layout is the same as
that of R9, since the flow is repeatable at a fixed thread count and no
input of it changed but comments; the lane tables of the two runs are equal
line for line.

.. image:: images/final.png
   :width: 450

The command's verdict line:

::

  SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five items without a judgement are these. The configuration freezes no
database and lists no rebuilt view or planted fault, the ASAP7 kit has no
antenna rules, and the block has no hardened sub-block. Notes of the run
that bear on the figures:

::

  slack   note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
  drc     note: the deck ran on 69 of the die's 345 windows; --seed draws others
  lvs     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
                and no device was extracted
  power   note: activity comes from a run without cell delays, so glitch power is left out
  ir      note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20
                pin shapes on M9
  mutants note: survivor 108 (control): rtl/dpd_capture.sv:319: '|macro_ce_q' stuck at 0,
                in the logic of u_capture.drain_busy

The figures equal those of R9 and runs/signoff.csv (setup +4.3 ps and hold
+5.5 ps, both on lane outputs at SS, 189.0 mW, IR drop 0.52%). The worst
setup path is a lane bit against its forwarded clock, with the clock path
common to the leaf credited (34.0 ps):

::

  Startpoint: g_lane[1].u_lane.dac_data[7]$_DFF_P_ (clocked by clk_core)
  Endpoint: dac_data[15] (output port clocked by fwd_clk_1)
       0.2304 ^ lane1_clock_leaf/Y (BUFx4f_ASAP7_75t_L)
       0.2773 v g_lane[1].u_lane.dac_data[7]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       0.3095 ^ dac_data[15] (out)                 data arrival time
       0.1964 ^ lane1_clock_leaf/Y (BUFx4f_ASAP7_75t_L)
       0.2013 v g_lane[1].u_lane.u_fwd_inverter/Y (INVx2_ASAP7_75t_SL)
       0.2697 v fwd_clk[1] (out)
      -0.0200   clock uncertainty
       0.0340   clock reconvergence pessimism
       0.0300   output external delay
       0.3138   data required time
       0.0043   slack (MET)

The SRAM paths, which rest on the typical-only view scaled by 1.45 at SS,
were reported on the same layout by make macro-paths:

::

  macro_paths: corner ss, final.def, final_ss.spef
  macro_paths: from the SRAMs  setup slack  +104.8 ps, u_capture.g_macro[0].u_sram.u_macro/rd_out[20]
                                                       to u_capture.group_data_q[20]$_DFFE_PP_/D
  macro_paths: from the SRAMs  hold  slack  +189.1 ps
  macro_paths: into the SRAMs  setup slack  +158.7 ps
  macro_paths: into the SRAMs  hold  slack  +118.9 ps
  macro_paths: corner ff, final.def, final_ff.spef
  macro_paths: into the SRAMs  hold  slack   +36.0 ps, u_coef.bank_we_q[0]$_SDFF_PP0_/QN
                                                       to u_coef.g_bank[0].u_sram.u_macro/we_in

The own checks passed as in R9: clk_core skew 25.4 ps (SS) and 19.5 ps (FF),
insertion 235.7 ps and 138.3 ps, clk_cfg within 6.9 ps of clk_core, SLVT
0.32%, every lane bit inside the window at both corners (runs/lane_table),
the reset and scan simulations, and equivalence of the routed netlist.

CI (.ci/run, make ci) was run from a fresh clone of 09b2b3c with an empty
HOME at the same time and passed in 19 minutes 21 seconds. Its lock check
read N/A there, since no lock folder lay beside the clone.
