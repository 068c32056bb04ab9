.. ----------------------------------------------------------------------------
.. R3-power-grid.rst : strap pitch of the power grid
.. ----------------------------------------------------------------------------

============================
R3  Power grid strap pitch
============================

The first grid had M5 and M8 straps every 10.8 um, with M9 straps as the
block's supply pins. The flow's static drop analysis on the placed design,
with the macro powers of the specification, read 9.4% of the supply, three
times the 3% limit.

Cause. The M5 straps feed the M1 and M2 rails and the macros' M4 bars; at
10.8 um the rail segments between straps carried too much current. Fix. M5
straps 0.216 um wide every 5.4 um (about a tenth of the M5 tracks), M8
1.0 um every 5.4 um and M9 1.6 um every 10.8 um, with cut pitches on the
stacked vias that keep the deck's spacing.

===========  ========  =========
Strap pitch  VDD drop  VSS drop
===========  ========  =========
10.8 um      9.4%      not read
5.4 um       2.14%     2.29%
===========  ========  =========

These figures come from the flow's own analysis at placement, fed at every
M9 strap. The drop that counts is sign-off's, which has not been run yet.
