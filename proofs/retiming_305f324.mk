# ----------------------------------------------------------------------------
# retiming_305f324.mk : release 3.1 against release 3.0
# ----------------------------------------------------------------------------
# Only the units whose RTL differs from release 3.0's are proved, and then
# the block at its outputs: the capture unit, the multiply-add by the four
# parameter sets of the Horner evaluator and the magnitude squared here,
# the filter and the rotator by the equivalence checker's recipe.
RETIMING_UNITS              = capture mac_18_20 mac_20_21 mac_21_18 mac_20_18 magsq block
RETIMING_PROVED_SOURCES     = dpd_capture dpd_mac dpd_magsq dpd_rotator dpd_fir
RETIMING_EQUIVALENCE_UNITS  = fir rotator
RETIMING_EQUIVALENCE_PROVED = fir rotator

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

# The block runs on clk_core, with clk_cfg as an enable of every other edge
# in either phase, and both resets free after their first run (64 clk_core
# cycles and 16 clk_cfg cycles at least). The datapath units are shared
# black boxes: their sources equal release 3.0's, which the proof checks
# file by file, but for the units proved above. A proved unit's outputs
# equal the reference's from its depth (at most 12 cycles) on, well inside
# the first reset, and the datapath registers behind it have flushed by the
# end of that reset. No input of the block is constrained.
RETIMING_CLOCK_block          = clk_core
RETIMING_ENABLED_CLOCKS_block = clk_cfg
RETIMING_RESETS_block         = core_rst_n:64:low cfg_rst_n:32:low
RETIMING_BOXES_block          = dpd_input dpd_magsq dpd_horner dpd_sincos dpd_rotator dpd_fir dpd_round \
                                dpd_dac_lane
RETIMING_SHARED_block         = $(filter-out dpd_top dpd_axi dpd_ctrl dpd_coef dpd_reset_sync dpd_clock_gate dpd_sram \
                                $(RETIMING_PROVED_SOURCES),$(basename $(notdir $(wildcard $(RETIMING_RTL_DIR)/*.sv))))
RETIMING_MOVED_block          = u_capture.select_data_q u_ctrl.ack_rdata_q u_axi.rdata_q
RETIMING_KEPT_FROM_START_block = 1
RETIMING_ALIGNMENT_block      = proofs/block_read_answer.sv
