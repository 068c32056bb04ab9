# ----------------------------------------------------------------------------
# retiming_b8e09d1.mk : release 3.0 against release 2.1's function
# ----------------------------------------------------------------------------
# The rotator, the filter and the Horner evaluator as a whole ran past ten
# minutes in the induction step, each for its products in both copies. They
# are proved by the equivalence checker's recipe, and the Horner
# evaluator's multiply-adds here one by one.
RETIMING_UNITS = input magsq sincos mac_18_20 mac_20_21 mac_21_18 mac_20_18 capture

# The Horner evaluator as a whole ended with no answer in 1800 s in the
# equivalence checker's recipe (the search for a relation between the
# registers used up its share), so make retiming-equivalence leaves it out.
RETIMING_EQUIVALENCE_UNITS  = rotator fir horner magsq sincos
RETIMING_EQUIVALENCE_PROVED = rotator fir magsq sincos

RETIMING_SRAM_MODEL    = free
RETIMING_HOLDING_UNITS =

# The read path of the capture unit answers one cycle later. Its done and
# rdata are compared by the alignment module, which also states the order
# of requests that the control unit gives. Its gate stays open one cycle
# longer after a read, so the sample registers behind it load once more
# while capture is stopped. Capture reloads them before it writes again.
RETIMING_ALIGNMENT_capture       = proofs/capture_read_alignment.sv
RETIMING_ALIGNED_capture         = done rdata
RETIMING_KEPT_FROM_START_capture = 1
RETIMING_MOVED_capture           = done_q select_valid_q select_data_q group_data_q group_select_q \
                                   in_sample_q out_sample_q

# Planted case: one bit of a retimed unit changed, which must give a trace
# in a bounded search past the first reset and the unit's depth
RETIMING_CASES = magsq capture
RETIMING_CASE_DEPTH_magsq   = 20
RETIMING_CASE_DEPTH_capture = 80

# The random comparison allows the capture read's answer one clk_cfg cycle
# later than the reference's.
COMPARE_CAPTURE_READ_LATER = 1
