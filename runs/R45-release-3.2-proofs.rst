.. ----------------------------------------------------------------------------
.. R45-release-3.2-proofs.rst : unit and block proofs on release 3.2's RTL
.. ----------------------------------------------------------------------------

=====================================================
R45  Proofs of release 3.2's RTL against release 3.0
=====================================================

The proofs of run R37 were run again on release 3.2's RTL, from the files of
12f3273 (rtl/ equal to the release commit d0a886e), with make -j3
retiming-proofs and make retiming-equivalence against release 3.0
(305f324). No layout was made.

Every induction proof passed, the block at its outputs in 179 s. The
equivalence checker then found the FIR different from release 3.0's at
y_q bit 0. Its recipe elaborated each unit at the unit's own defaults, and
dpd_fir's default is five taps, where the rounding mend of release 3.2
changes the function, as it must. Runs R34 and R37 had also proved the
FIR at five taps, not at the six that the block builds. The recipe now
passes the unit's top parameters, and the FIR takes FIR_TAPS from the
synthesis parameters or dpd_top's default (commits 30f0487 and 7d0a733).
The results follow.

============================================  =====================================  ==============
Proof                                         Outcome                                Time
============================================  =====================================  ==============
multiply-add, 4 parameter sets                proved                                 3.3 to 5.4 s
capture unit, holding model                   proved                                 9.8 s
magnitude squared                             proved                                 3.2 s
block at its outputs                          proved                                 178.5 s
FIR, checker, 6 taps                          proved after a 64-cycle reset          17.9 + 11.0 s
FIR, checker, 3 and 4 taps                    proved                                 21.1 s, 19.8 s
FIR, checker, 2 and 5 taps                    different at y_q bit 0 (the mend)      39.1 s, 30.1 s
rotator, checker                              proved 12 cycles from any state        8.8 + 2.8 s
magnitude squared with a planted fault        different at u bit 0, as planted       1.9 s
release 3.0's FIR against release 2.1's,      proved after a 64-cycle reset          104.0 + 10.2 s
checker, 6 taps
============================================  =====================================  ==============

The last row closes the gap that the five-tap runs left in run R34:
release 3.0's FIR (305f324) is equal to release 2.1's (b8e09d1) at six
taps, run with RETIMING_REFERENCE=b8e09d1 and RETIMING_RTL_DIR set to the
release 3.0 copy that make retiming-proofs fetches. The other units of run
R34 have no parameter that the block sets.

Not run here: the free read word's trace, the proofs' planted cases but
the magnitude squared, the random comparison, and the Horner evaluator of
release 3.0 as a whole against release 2.1.
