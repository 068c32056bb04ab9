.. ----------------------------------------------------------------------------
.. R6-first-route.rst : first clock tree, route and GDS
.. ----------------------------------------------------------------------------

===================================
R4 to R6  First tree, route and GDS
===================================

The clock tree, global and detailed routing, an ECO stage, the merged GDS
and the hand-off views were run for the first time at FIR_TAPS = 5.

.. image:: images/final.png
   :width: 450

The flow's figures by stage are below (SS setup, FF hold).

============  ========  =========  ========  ===========  ==============
Stage         WNS (ps)  TNS (ps)   Hold FF   Skew SS/FF   Insertion SS/FF
============  ========  =========  ========  ===========  ==============
clock tree    -7.7      -36.3      +4.4      22.9 / 17.8  211 / 125
global route  +7.1      0          +5.3      28.0 / 23.3  221 / 133
detail route  +19.3     0          +4.4      25.2 / 18.9  203 / 120
ECO           -23.1     -322.3     +5.0      21.8 / 20.2  210 / 126
============  ========  =========  ========  ===========  ==============

Clock tree. The SRAM clock pins were taken off before the tree and hung on
the register tree after it, so they arrive with the flops (SS: SRAM pins 195
to 207 ps against flops 189 to 211 ps). clk_cfg's mean arrival is within 6 ps
of clk_core's at both corners.

Global route. Overflow fell from 188 tracks to 31 in the router's passes and
was then cleared by its incremental rerouting; the congestion report shows
the remaining hot spots at the SRAM pin channels near x = 130 um.

DAC lanes. Each lane's nine registers, inverter and ten identical output
buffers hang on one leaf, with the clock branch delayed to meet the window.
The flow's lane check read:

::

  lanes: slow lane 0, data minus clock -6.3 to -6.1 ps
  lanes: slow lane 3, data minus clock -6.4 to -6.1 ps
  lanes: slow worst setup 5.8 ps, worst hold 5.5 ps
  lanes: fast lane 0, data minus clock -2.4 to -2.1 ps
  lanes: fast worst setup 5.9 ps, worst hold 13.5 ps

ECO. The scripted ECO on the routed database fixed the last hold misses but
lost 42 ps of setup through the cells it added, so the flow kept the
detailed-route database as final. The ECO's setup repair is the next work.

Not run. The whole sign-off command, the lane table script and the clock
script on the extracted parasitics; these figures are the flow's own.
