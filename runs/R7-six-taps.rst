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

The miss stays listed in signoff/pending until sign-off timing judges it.

Checks on this layout. The equivalence check proved the routed netlist equal
to the RTL with scan_en held at 0 (macros compared at their pins, scan ports
left out). The four-state reset simulation found every output known after
release on the RTL, the synthesized and the placed netlist. The scan shift
simulation passed through all 16 chains of the placed netlist. The floorplan
check passed its seven items. Not run on this layout: the whole sign-off
command, and the clock and lane-table scripts on extracted parasitics.
