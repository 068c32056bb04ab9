.. ----------------------------------------------------------------------------
.. R36-place-power-activity.rst : register activity of the power estimate
.. ----------------------------------------------------------------------------

=============================================
R36  Register activity of the power estimate
=============================================

make place-power read release 3.0's routed layout (run R33) at 203.1 mW,
where sign-off read 162.6 mW, and left 398 of the layout's 8,929 register
flops without the workload's activity. This run found the cause of both and
measured them with the estimate of commit aff0ff9 on release 3.0's own
databases (2_place.odb, final.odb and final_ss.spef of the build of
305f324, copied). The synthesis of the same RTL was rerun for its register
record, and its netlist equals release 3.0's (MD5 e613c68e).

1  Unmatched registers
----------------------

The simulator writes the bits of a vector into the activity file by their
position from the right end, from 0, whatever the declared range. A
register declared as carry_q[38:7] is dumped as carry_q[0] to carry_q[31],
while synthesis names its flops carry_q[7] to carry_q[38]. The estimate
matched flops to the activity by name, so in each of the 70 registers with
a low index above 0 the top bits found no name (the 398) and the others took
the activity of the bit that many places above them. The unread bits that
synthesis removed were never counted.

The estimate now moves the activity by synthesis's register record, which
gives every RTL register bit with its flop, output pin and polarity, or
the reason it has none. A bit's activity is read at its position above the
declared low index, which the record gives because it lists every bit. The
table compares the two matchings.

=========================================  ===========  ===========
Register bits (8,953 in the RTL)           by name      by record
=========================================  ===========  ===========
With the activity of the same bit          7,205        8,929
With the activity of another bit           1,326        0
Kept flop without activity                 398          0
Removed by synthesis, unread               24 unseen    24 listed
Spare flops of the layout                  96 unseen    96 listed
=========================================  ===========  ===========

Sign-off's gate-level simulation of the routed netlist with the same
workload checks the result. With the record, every one of the 8,929 flop
outputs carries sign-off's toggle rate within 1%. With the old matching,
1,032 of the 8,531 annotated flops were off by more than that.

The 24 removed bits are the two constant low bits of each row of the FIR's
last and middle adder rows (u_fir.last_i_q, last_q_q, mid_i_q, mid_q_q),
the seven low bits of u_horner.u_phase_1's quotient, which nothing reads,
and u_round.marker_o. They stand in <tag>_unmatched.txt with their count by
reason. A register bit or flop that is neither matched nor listed fails the
run, and so does a declared range that does not fit the simulated width.

2  Overestimate of the logic
----------------------------

No net takes the timer's default activity. Every output pin is annotated
(flops, clock gates, macros and ports, 10,122 pins), on the clock, constant,
or propagated from the annotated pins through the logic (46,745 pins on the
routed layout). Against the activity that sign-off simulates on the routed
netlist with the same workload, the annotated pins agree exactly and the
propagated ones are 2.9 times too fast: 0.80 toggles per clk_core cycle on
average against 0.27, and 10,381 of them above one toggle per cycle, where the
zero-delay simulation has only 53, all buffers of a gated clock. The timer
treats the inputs of every cell as independent, so a full adder's sum takes
the sum of its three input densities, and along the carry-save trees the
rate grows row by row. Sign bits and the correlated partial products keep
the real rate low.

The table gives the cell power of the routed layout at TT by group, summed
over instances, with place-power's activity and with sign-off's.

=========================================  ===========  ===========
Group (mW)                                 place-power  sign-off
=========================================  ===========  ===========
Flops and clock gates                      34.97        29.12
Clock tree                                 7.71         7.59
Logic on propagated nets                   56.43        24.43
Macros, Liberty                            5.32         5.32
Macros, fixed figure (18 x 5.34 mW)        96.12        96.12
Total                                      200.55       162.58
=========================================  ===========  ===========

The logic accounts for 32.0 mW of the 38.0 mW, and the flops' internal power
for 5.8 mW more, through their D pins, which are propagated nets too. By
unit the excess of the logic lies in the FIR (16.4 mW), the rotator
(9.2 mW), the Horner evaluator (4.5 mW) and the magnitude squared (1.6 mW),
and by cell in the 6,310 full adders (26.1 against 6.1 mW), whose outputs
toggle 1.76 times per cycle on average against 0.38 (the sum 2.39 against
0.43, the carry 1.14 against 0.33). The control, bus and capture logic agree within
0.01 mW.

The estimate now prints the propagated share with every figure:

::

  power: propagated nets         46749 (0.80 toggles per cycle on average, 10384 above one)
  power: on propagated nets      56.67 mW (full adders 26.12 mW, 6310 cells, 1.76 toggles per cycle)

3  Figures
----------

The table gives make place-power on release 3.0's databases before the
change (the scripts of 789fbaf) and after it, with the same workload
activity (TT, the routed layout with final_ss.spef as before).

=========================================  ===========  ===========
Figure (mW)                                before       after
=========================================  ===========  ===========
Placed layout (2_place.odb)                190.8        188.2
Routed layout (final.odb)                  203.1        200.1
Sign-off, routed layout (R33)              162.6        162.6
=========================================  ===========  ===========

::

  make place-power THREADS=2
  make place-power THREADS=2 PLACE_POWER_ODB=build/dpd_top_1966/final.odb \
       PLACE_POWER_SPEF=build/dpd_top_1966/final_ss.spef

The placed figure is still high for the reason of section 2, and the step
from placed to routed (clock tree, hold and repair cells) is 11.9 mW by the
same script. Scaled by the ratios of the routed layout (0.433 for the logic
on propagated nets, 0.833 for the flops), the placed figure becomes about
152 mW, and sign-off's 162.6 mW leaves 10.7 mW for the step to the routed
layout. That scaled figure is an estimate for a datapath of the same mix
and is not computed by the script. Until the estimate has gate-level
activity, its figure is an upper bound, and the figure judged against the
power goal is sign-off's.

4  Planted cases
----------------

Both planted cases failed for the intended reason:

::

  make place-power-case            power_case: PASS (the check failed on the bad input)
  make place-power-unlisted-case   power_unlisted_case: PASS (the check failed on the bad input)

The first reads the activity one level above the block, so no register
finds its activity. The second renames the flop of u_axi.address_q[15] in a
copy of the record, which leaves one register bit and one flop neither
matched nor listed.

5  Open
-------

The correction that removes the cause is the workload's activity from a
zero-delay simulation of the placed netlist, as sign-off takes it on the
routed one. It was tried and not finished, and nothing of it is in the
flow. With every signal of the kit's cell models dumped, the simulator's
build wrote 497 MB of C++ (370 MB of it for the dump), too much for two
threads. With the dump cut to the netlist's own nets the build took 20
minutes on two threads. The kit's flop models load only through the
delayed copies of their pins, which their timing checks drive and the
simulator ignores. With those copies driven from the pins the flops load,
but the bench still failed from cycle 598 on (dac_data wrong, then 0),
which was not traced further. The gated and inverted clocks of the
placement, which have no tree yet and switch in the same step as the data,
are the first suspect.
