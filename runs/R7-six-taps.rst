.. ----------------------------------------------------------------------------
.. R7-six-taps.rst : full flow at FIR_TAPS = 6
.. ----------------------------------------------------------------------------

===========================
R7  Full flow at six taps
===========================

FIR_TAPS was set to 6, the value nearest the planned size (run R1), and the
core reset was given an early copy that stops the AXI slave three clk_core
edges before the logic enters reset. The whole flow ran from synthesis to
the GDS and views in 8 minutes at 8 threads, from the files of commit
01e8265.

.. image:: images/final.png
   :width: 450

The figures below are the flow's own, by stage (SS setup, FF hold).

============  =======  ========  ========  ========  ===========  ===============
Stage         Cells    Util.     WNS (ps)  TNS (ps)  Hold FF      Skew SS / FF
============  =======  ========  ========  ========  ===========  ===============
synthesis     45,865   n/a       n/a       n/a       n/a          n/a
placement     51,316   67.9%     n/a       n/a       n/a          n/a
clock tree    55,643   69.6%     -27.5     -272.5    +2.4         n/a
global route  55,973   69.8%     +8.9      0         +4.4         n/a
detail route  55,973   69.8%     +14.2     0         +0.1         36.6 / 22.2
============  =======  ========  ========  ========  ===========  ===============

The routed layout has 0 router violations, 0 antenna violations and no
wiring faults. The die is 220.32 x 146.88 um. Global route overflow fell to
19 tracks in the router's passes and was cleared by its incremental
rerouting. clk_core insertion is 245 ps at SS and 138 ps at FF, and clk_cfg's
is 223 and 130 ps. SLVT is 0.34% of the cells.

The flow's hold TNS at FF is -6.8 ps, all on lane 3:

::

  dac_data[28] (output)                 142.97  142.12   -0.84 (VIOLATED)
  dac_data[31] (output)                 142.97  142.20   -0.77 (VIOLATED)
  dac_frame[3] (output)                 142.97  142.23   -0.74 (VIOLATED)

That report comes from a session with both corners loaded, in which a
generated clock's latency mixes the corners. The flow's lane check, one
corner a session as sign-off times it, reads:

::

  lanes: slow lane 3, data minus clock -6.1 to -6.0 ps
  lanes: slow worst setup 5.8 ps, worst hold 5.6 ps
  lanes: fast lane 3, data minus clock -2.3 to -2.2 ps
  lanes: fast worst setup 6.0 ps, worst hold 13.6 ps

Sign-off timing, one corner at a time, later met it (R9, R10).

Lane path at SS (DR-2). One lane bit timed against its forwarded clock in an
OpenROAD session with the SS view, the func constraints and the extracted
SS parasitics; the clock path common to the leaf (up to lane0_clock_leaf) is
credited as clock reconvergence pessimism, 34.5 ps at SS and 18.6 ps at FF
(setup slack +6.3 ps at SS, +6.4 ps at FF). The leaf net itself carries no
parasitics in this SPEF, because it shared its cell's name (named apart
from R9 on), so the figure is an estimate.

::

  -------------------------------------------------------
     0.0    0.0   clock clk_core (rise edge)
     0.0    0.0   clock source latency
    23.3   23.3 ^ clk_core (in)
    31.4   54.7 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
    43.5   98.1 ^ clkbuf_leaf_0_clk_core/Y (BUFx10_ASAP7_75t_L)
    55.1  153.3 ^ clkbuf_3_7_0_clk_core/Y (BUFx8_ASAP7_75t_R)
    41.1  194.4 ^ clkbuf_4_13__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
    39.4  233.8 ^ lane0_clock_leaf/Y (BUFx16f_ASAP7_75t_L)
     0.0  233.8 ^ g_lane[0].u_lane.dac_data[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    43.2  277.0 v g_lane[0].u_lane.dac_data[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     9.0  286.0 ^ _053708_/Y (INVx2_ASAP7_75t_SL)
    21.6  307.6 ^ output11257/Y (BUFx6f_ASAP7_75t_SL)
     1.6  309.1 ^ dac_data[0] (out)
          309.1   data arrival time
  
     0.0    0.0   clock fwd_clk_0 (fall edge)
     0.0    0.0   clock source latency
    19.9   19.9 ^ clk_core (in)
    27.7   47.6 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
    37.7   85.4 ^ clkbuf_leaf_0_clk_core/Y (BUFx10_ASAP7_75t_L)
    47.5  132.9 ^ clkbuf_3_7_0_clk_core/Y (BUFx8_ASAP7_75t_R)
    33.9  166.7 ^ clkbuf_4_13__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
    32.6  199.3 ^ lane0_clock_leaf/Y (BUFx16f_ASAP7_75t_L)
     3.9  203.2 v g_lane[0].u_lane.u_fwd_inverter/Y (INVx2_ASAP7_75t_SL)
    15.3  218.5 v lane0_clock_delay011515/Y (HB1xp67_ASAP7_75t_SL)
    15.5  234.0 v lane0_clock_delay111516/Y (BUFx2_ASAP7_75t_SL)
    16.1  250.1 v lane0_clock_delay211517/Y (BUFx2_ASAP7_75t_SL)
    19.5  269.6 v output11293/Y (BUFx6f_ASAP7_75t_SL)
     1.4  271.0 v fwd_clk[0] (out)
   -20.0  251.0   clock uncertainty
    34.5  285.5   clock reconvergence pessimism
    30.0  315.5   output external delay
          315.5   data required time
  -------------------------------------------------------
          315.5   data required time
         -309.1   data arrival time
  -------------------------------------------------------
            6.3   slack (MET)

Checks on this layout. The equivalence check proved the routed netlist equal
to the RTL with scan_en held at 0 (macros compared at their pins, scan ports
left out). The four-state reset simulation found every output known after
release on the RTL, the synthesized and the placed netlist. The scan shift
simulation passed through all 16 chains of the placed netlist. The floorplan
check passed its seven items. Not run on this layout: the whole sign-off
command, and the clock and lane-table scripts on extracted parasitics.
