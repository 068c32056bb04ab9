# ----------------------------------------------------------------------------
# retiming_305f324.mk : release 3.1 against release 3.0
# ----------------------------------------------------------------------------
# Only the units whose RTL differs from release 3.0's are proved. The
# others are the same source, and the block's proof takes them as shared
# black boxes.
RETIMING_UNITS              = capture
RETIMING_EQUIVALENCE_UNITS  =
RETIMING_EQUIVALENCE_PROVED =

# The capture read loads its register two edges after the macro's edge,
# where release 3.0 registered rd_out one edge after it. Both are equal only
# if rd_out holds between accesses, which the holding model assumes.
RETIMING_SRAM_MODEL    = holding
RETIMING_HOLDING_UNITS = capture
RETIMING_FREE_DEPTH_capture = 80

# The capture unit is compared at its read answer: rdata at the done of a
# read or of a refused request, every other output in every cycle. The
# alignment module also states the order of requests that the control unit
# gives, and that the line is empty while the capture is stopped.
RETIMING_ALIGNMENT_capture       = proofs/capture_read_answer.sv
RETIMING_ALIGNED_capture         = rdata
RETIMING_KEPT_FROM_START_capture = 1
RETIMING_MOVED_capture           = select_data_q

# Planted cases: one bit of a unit changed, which must give a trace in a
# bounded search past the first reset and the unit's depth
RETIMING_CASES = magsq capture
RETIMING_CASE_DEPTH_magsq   = 20
RETIMING_CASE_DEPTH_capture = 80
RETIMING_CASE_PATCH_capture = tests/cases/retiming_fault_capture_read.patch

COMPARE_CAPTURE_READ_LATER =
