# ----------------------------------------------------------------------------
# low_cuts.mk : exact cuts below the units' rounding points
# ----------------------------------------------------------------------------
# Each unit is synthesized at the parameters that dpd_top gives it, the FIR at
# every FIR_TAPS of its range, and the bits that it drops below its rounding
# point must add up to less than its lowest kept column. The carry that the
# rotator's Q takes from I is proved equal by SAT. An error, a missing wire or
# an undecided proof fails.

LOW_CUTS_RTL_DIR ?= rtl
LOW_CUTS_DIR     ?= build/low_cuts
LOW_CUTS_JOBS    ?= 4
LOW_CUTS_CASE     = $(LOW_CUTS_DIR)/case

low_cuts = $(PYTHON) proofs/low_cuts.py --jobs $(LOW_CUTS_JOBS)

# Planted faults
# The FIR adding its last pair from bit 3 at every tap count loses a carry
# out of column 2 at 2 and 5 taps only. The false claim is the equality of
# the rotator's bits themselves in place of their carries.
LOW_CUTS_CASE_FIR   = low_cuts: FAIL (fir 2 taps y_I, fir 2 taps y_Q, fir 5 taps y_I, fir 5 taps y_Q)
LOW_CUTS_CASE_CLAIM = Q carry from I .* a model was found

.PHONY: low-cuts low-cuts-case

low-cuts:
	@mkdir -p $(LOW_CUTS_DIR)
	@$(low_cuts) $(LOW_CUTS_RTL_DIR) $(LOW_CUTS_DIR)/run > $(LOW_CUTS_DIR)/low_cuts.log 2>&1; result=$$?; \
	$(call show_log,low_cuts,$(LOW_CUTS_DIR)/low_cuts.log); \
	exit $$result

low-cuts-case:
	@rm -rf $(LOW_CUTS_CASE) && mkdir -p $(LOW_CUTS_CASE)/rtl
	@cp $(LOW_CUTS_RTL_DIR)/*.sv $(LOW_CUTS_CASE)/rtl/
	@$(PYTHON) tests/cases/fir_low_column_three.py $(LOW_CUTS_RTL_DIR)/dpd_fir.sv $(LOW_CUTS_CASE)/rtl/dpd_fir.sv
	@$(low_cuts) --units fir $(LOW_CUTS_CASE)/rtl $(LOW_CUTS_CASE)/fir > $(LOW_CUTS_CASE)/fir.log 2>&1; result=$$?; \
	grep -E '^low_cuts: (.*NOT EXACT|ERROR|FAIL)' $(LOW_CUTS_CASE)/fir.log || tail -20 $(LOW_CUTS_CASE)/fir.log; \
	$(call case_verdict,low_cuts,$(LOW_CUTS_CASE)/fir.log,$(LOW_CUTS_CASE_FIR))
	@$(low_cuts) --units rotator --false-claim $(LOW_CUTS_RTL_DIR) $(LOW_CUTS_CASE)/claim \
	    > $(LOW_CUTS_CASE)/claim.log 2>&1; result=$$?; \
	grep -E '^low_cuts: (.*carry|ERROR|FAIL)' $(LOW_CUTS_CASE)/claim.log || tail -20 $(LOW_CUTS_CASE)/claim.log; \
	$(call case_verdict,low_cuts_claim,$(LOW_CUTS_CASE)/claim.log,$(LOW_CUTS_CASE_CLAIM))
