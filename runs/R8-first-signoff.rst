.. ----------------------------------------------------------------------------
.. R8-first-signoff.rst : first whole sign-off run on the routed layout
.. ----------------------------------------------------------------------------

======================================
R8  First whole sign-off run
======================================

The layout was rebuilt from synthesis with the files of commit 87362b5 and
judged by the whole sign-off command in both modes (func and shift), followed
by the project's own checks (make signoff). The flow took 10 minutes at 8
threads and the sign-off command 31 minutes at 6 cores. The testbench was
being edited while the run took it, so the bench, coverage and mutant
results of this run are repeated in R9 and not counted here.

.. image:: images/r8_final.png
   :width: 450

The verdict was SIGNOFF FAIL. Every timing, clock, electrical, placement,
macro, grid, routing and LVS item passed, and the only failures of those
checks were pending rows with nothing left under them. Two faults were
found.

- Each clock leaf that the flow adds by hand for an SRAM clock pin or a DAC
  lane had the same name for its cell and its net. The netlist reader of the
  sign-off checks refused the netlist, so rtl, structure, crossings, equiv,
  gatesim, power and ir could not run, and the SPEF reader took the leaf
  nets' nodes for pins of the cells, so the 22 leaf nets had no parasitics.
  The own clock report and lane table stopped for the same reason.
- The deck found 475 markers of M6.W.2 in the windows that it ran on:

  ::

    fail rule/M6.W.2 | 475 of 'Max. vertical width of M6 : 640nm' at (38.80, 50.06)
                       in dpd_top, (44.20, 50.06) in dpd_top, (38.34, 53.46) ...

  Each sits on a stacked via from an M5 strap to an M8 strap. The stack
  draws its M6 pad as tall as the M8 strap, 1.0 um, and the deck allows
  0.64 um.

The figures that the run did give are below (sign-off's own).

======================================  ==================  ===========
Item                                    Figure              Limit
======================================  ==================  ===========
setup, func, SS, register to register   +75.6 ps
setup, func, SS, lane outputs           +5.4 ps             0
hold, func, SS, lane outputs            +5.6 ps             0
hold, func, FF, register to register    +9.0 ps             0
clk_core skew (clocks check)            30.2 ps             60 ps
clk_core mean arrival, SS / FF          221.3 / 127.5 ps    380 ps
clk_cfg mean arrival, SS / FF           220.4 / 127.8 ps
clock slew, TT                          29.8 ps             60 ps
die area                                32,360.6 um2
core utilization (placed cells)         70.3%
router violations                       0
======================================  ==================  ===========

Fixes, both in R9: the flow names each leaf net <leaf>_net, and the M8
straps are 0.576 um wide every 2.7 um in place of 1.0 um every 5.4 um, which
keeps the M6 pads inside the limit with more M8 copper than before.

Of the own checks, the four-state reset simulation passed on the RTL, the
synthesized and the placed netlist, the scan shift simulation passed all 16
chains (15 of 552 to 554 flops and the clk_cfg chain of 94), and the routed
netlist was proved equivalent to the RTL. The clock report and lane table
stopped as said above.
