# ----------------------------------------------------------------------------
# retiming.mk : proofs of the retimed units against the reference RTL
# ----------------------------------------------------------------------------
# Each unit of the RTL in RETIMING_RTL_DIR is proved against the same unit of
# the reference RTL at commit RETIMING_REFERENCE. Both copies take the same
# inputs, and every output is asserted equal in every cycle once the first
# reset has run its minimum length, or, in a unit without a reset, once the
# unit's depth has passed from any state. Only a PASS of sby passes; a
# time-out or an unknown result fails.
#
# The units, their alignment and the SRAM model depend on the reference and
# stand in proofs/retiming_COMMIT.mk: 305f324 (release 3.0) for release
# 3.1, and b8e09d1 (release 2.1's function with ID version 4), which
# repeats the proofs of release 3.0.

RETIMING_REFERENCE ?= 305f324
RETIMING_RTL_DIR   ?= rtl
RETIMING_DIR       ?= build/retiming
RETIMING_TIMEOUT   ?= 1800
RETIMING_SETTINGS   = proofs/retiming_$(RETIMING_REFERENCE).mk

# Unit tops, for the proofs here and the equivalence checker's recipe
RETIMING_TOP_input       = dpd_input
RETIMING_TOP_magsq       = dpd_magsq
RETIMING_TOP_sincos      = dpd_sincos
RETIMING_TOP_rotator     = dpd_rotator
RETIMING_TOP_mac_18_20   = dpd_mac
RETIMING_TOP_mac_20_21   = dpd_mac
RETIMING_TOP_mac_21_18   = dpd_mac
RETIMING_TOP_mac_20_18   = dpd_mac
RETIMING_TOP_horner      = dpd_horner
RETIMING_TOP_fir         = dpd_fir
RETIMING_TOP_capture     = dpd_capture
RETIMING_TOP_block       = dpd_top

# The four multiply-adds of the Horner evaluator, by T_WIDTH and RESULT_WIDTH
RETIMING_PARAMETERS_mac_18_20 = T_WIDTH=18 RESULT_WIDTH=20 SATURATE=0
RETIMING_PARAMETERS_mac_20_21 = T_WIDTH=20 RESULT_WIDTH=21 SATURATE=0
RETIMING_PARAMETERS_mac_21_18 = T_WIDTH=21 RESULT_WIDTH=18 SATURATE=1
RETIMING_PARAMETERS_mac_20_18 = T_WIDTH=20 RESULT_WIDTH=18 SATURATE=0

# The FIR at the tap count that the block builds, from the synthesis
# parameters or else dpd_top's default. Unit tops elaborate at their own
# defaults otherwise, which for dpd_fir is not the built value.
RETIMING_FIR_TAPS = $(or $(patsubst FIR_TAPS=%,%,$(filter FIR_TAPS=%,$(SYNTH_PARAMETERS))), \
                      $(shell sed -n 's/^ *parameter int FIR_TAPS *= *\([0-9][0-9]*\).*/\1/p' \
                          $(RETIMING_RTL_DIR)/dpd_top.sv),unknown)
RETIMING_PARAMETERS_fir = FIR_TAPS=$(strip $(RETIMING_FIR_TAPS))

RETIMING_RESET_capture = rst
RETIMING_DEPTH_DEFAULT = 8

ifeq ($(wildcard $(RETIMING_SETTINGS)),)
$(error retiming: no settings for the reference $(RETIMING_REFERENCE), $(RETIMING_SETTINGS) is missing)
endif
include $(RETIMING_SETTINGS)

retiming_value = $(if $(filter undefined,$(origin RETIMING_$(1)_$(2))),$(RETIMING_$(1)_DEFAULT),$(RETIMING_$(1)_$(2)))

RETIMING_TARGETS      = $(RETIMING_UNITS:%=retiming-proof-%)
RETIMING_CASE_TARGETS = $(RETIMING_CASES:%=retiming-proof-case-%)

.PHONY: retiming-proofs retiming-proof-cases retiming-reference $(RETIMING_TARGETS) $(RETIMING_CASE_TARGETS)
retiming-proofs: $(RETIMING_TARGETS)
retiming-proof-cases: $(RETIMING_CASE_TARGETS)

# ----------------------------------------------------------------------------
# Reference RTL from its commit
# ----------------------------------------------------------------------------
# The folder is named by the commit and written once, whole, so that runs
# side by side share it.
RETIMING_REFERENCE_RTL = $(RETIMING_DIR)/reference_$(RETIMING_REFERENCE)/rtl

retiming-reference: $(RETIMING_REFERENCE_RTL)/dpd_top.sv

$(RETIMING_REFERENCE_RTL)/dpd_top.sv:
	@copy=$(RETIMING_DIR)/reference.$$$$; mkdir -p $(dir $(RETIMING_REFERENCE_RTL)) $$copy \
	    && git archive $(RETIMING_REFERENCE) rtl | tar -x -C $$copy \
	    && { mv -T $$copy/rtl $(RETIMING_REFERENCE_RTL) 2> /dev/null || test -f $@; }; \
	    status=$$?; rm -rf $$copy; exit $$status
	@echo "retiming: reference RTL of $(RETIMING_REFERENCE) in $(RETIMING_REFERENCE_RTL)"

# ----------------------------------------------------------------------------
# One proof: retiming_proof UNIT, RTL folder, run folder, script, depth,
# SRAM model (RETIMING_SRAM_MODEL if empty)
# ----------------------------------------------------------------------------
define retiming_proof
	@rm -rf $(3) && mkdir -p $(3)
	@for file in $(RETIMING_SHARED_$(1)); do \
	    cmp -s $(RETIMING_REFERENCE_RTL)/$$file.sv $(2)/$$file.sv \
	        || { echo "retiming_proof: FAIL ($(1) shares $$file, which differs from the reference)"; exit 1; }; \
	done
	@PROOF_TOP=$(RETIMING_TOP_$(1)) PROOF_PARAMETERS="$(RETIMING_PARAMETERS_$(1))" \
	    PROOF_CLOCK=$(or $(RETIMING_CLOCK_$(1)),clk) PROOF_ENABLED_CLOCKS="$(RETIMING_ENABLED_CLOCKS_$(1))" \
	    PROOF_RESETS="$(RETIMING_RESETS_$(1))" PROOF_BOXES="$(RETIMING_BOXES_$(1))" \
	    PROOF_GOLD="$$(ls $(abspath $(RETIMING_REFERENCE_RTL))/*.sv | grep -v /dpd_sram.sv) $(CURDIR)/proofs/proof_cells.sv $(abspath $(RETIMING_FILES_$(1)))" \
	    PROOF_GATE="$$(ls $(abspath $(2))/*.sv | grep -v /dpd_sram.sv) $(CURDIR)/proofs/proof_cells.sv $(abspath $(RETIMING_FILES_$(1)))" \
	    PROOF_RESET=$(RETIMING_RESET_$(1)) PROOF_SCAN=$(if $(RETIMING_RESET_$(1))$(RETIMING_RESETS_$(1)),scan_en) \
	    PROOF_WARMUP=$(or $(RETIMING_WARMUP_$(1)),$(call retiming_value,DEPTH,$(1))) PROOF_MOVED="$(RETIMING_MOVED_$(1))" \
	    PROOF_ALIGNMENT="$(abspath $(RETIMING_ALIGNMENT_$(1)))" PROOF_ALIGNED="$(RETIMING_ALIGNED_$(1))" \
	    PROOF_KEPT_FROM_START=$(RETIMING_KEPT_FROM_START_$(1)) PROOF_SPLIT=$(RETIMING_SPLIT) \
	    PROOF_SRAM_MODEL=$(or $(6),$(RETIMING_SRAM_MODEL)) \
	    PROOF_OUT=$(CURDIR)/$(3)/proof.il \
	    yosys -q -y proofs/retiming_miter.py > $(3)/miter.log 2>&1 \
	    || { tail -20 $(3)/miter.log; echo "retiming_proof: FAIL ($(1) miter)"; exit 1; }
	@grep '^proof:' $(3)/miter.log | cut -c1-200
	@sed -e 's/@DEPTH@/$(5)/' -e 's/@TIMEOUT@/$(RETIMING_TIMEOUT)/' $(4) > $(3)/proof.sby
	@echo "retiming_proof: $(1) ($(RETIMING_TOP_$(1))), $(notdir $(4)) depth $(5), log $(3)/run.log"
	@cd $(3) && \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o run.time sby -f proof.sby > run.log 2>&1; echo $$? > run.exit; \
	    grep -E 'summary: +(engine|successful|failed|counterexample)|DONE' run.log | sed 's/^SBY *[0-9:]* //'; \
	    cat run.time; echo "sby: exit $$(cat run.exit)"
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
$(RETIMING_TARGETS): retiming-proof-%: retiming-reference proofs/retiming_miter.py proofs/proof_cells.sv \
        proofs/retiming_induction.sby
	$(call retiming_proof,$*,$(RETIMING_RTL_DIR),$(RETIMING_DIR)/$*,proofs/retiming_induction.sby,$(call retiming_value,DEPTH,$*))
	@if [ $$(cat $(RETIMING_DIR)/$*/run.exit) -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(RETIMING_DIR)/$*/run.log; then \
	    echo "retiming_proof: PASS $* equal to the reference in every cycle after its reset"; \
	else \
	    echo "retiming_proof: FAIL $* not proved equal to the reference"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Planted cases
# ----------------------------------------------------------------------------
# RETIMING_CASE_PATCH_UNIT changes one bit of the unit in a copy of the RTL.
# The bounded search must end with a failed assertion and its trace.
retiming_case_patch = $(or $(RETIMING_CASE_PATCH_$(1)),tests/cases/retiming_fault_$(1).patch)

$(RETIMING_CASE_TARGETS): retiming-proof-case-%: retiming-reference proofs/retiming_miter.py proofs/proof_cells.sv \
        proofs/retiming_bmc.sby
	@rm -rf $(RETIMING_DIR)/case_$*_rtl && mkdir -p $(RETIMING_DIR)/case_$*_rtl
	@cp $(RETIMING_RTL_DIR)/*.sv $(RETIMING_DIR)/case_$*_rtl/
	@patch -d $(RETIMING_DIR)/case_$*_rtl -p2 --quiet --no-backup-if-mismatch \
	    < $(call retiming_case_patch,$*) \
	    || { echo "retiming_proof_case: FAIL (the fault of $* does not apply)"; exit 1; }
	$(call retiming_proof,$*,$(RETIMING_DIR)/case_$*_rtl,$(RETIMING_DIR)/case_$*,proofs/retiming_bmc.sby,$(RETIMING_CASE_DEPTH_$*))
	@if grep -q 'DONE (FAIL, rc=2)' $(RETIMING_DIR)/case_$*/run.log \
	    && grep -q 'summary: counterexample trace' $(RETIMING_DIR)/case_$*/run.log; then \
	    echo "retiming_proof_case: PASS (the proof found a trace of the fault in $*)"; \
	else \
	    echo "retiming_proof_case: FAIL (the fault in $* ended without a counterexample)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Free read word
# ----------------------------------------------------------------------------
# The units of RETIMING_HOLDING_UNITS are proved with the holding SRAM model.
# With the free model, a read word that may change in every cycle, the
# bounded search must find a trace, which shows that the proof needs the
# holding assumption.
RETIMING_FREE_TARGETS = $(RETIMING_HOLDING_UNITS:%=retiming-proof-free-%)

.PHONY: retiming-proof-free $(RETIMING_FREE_TARGETS)
retiming-proof-free: $(RETIMING_FREE_TARGETS)

$(RETIMING_FREE_TARGETS): retiming-proof-free-%: retiming-reference proofs/retiming_miter.py proofs/proof_cells.sv \
        proofs/retiming_bmc.sby
	$(call retiming_proof,$*,$(RETIMING_RTL_DIR),$(RETIMING_DIR)/free_$*,proofs/retiming_bmc.sby,$(RETIMING_FREE_DEPTH_$*),free)
	@if grep -q 'DONE (FAIL, rc=2)' $(RETIMING_DIR)/free_$*/run.log \
	    && grep -q 'summary: counterexample trace' $(RETIMING_DIR)/free_$*/run.log; then \
	    echo "retiming_proof_free: PASS (with a free read word $* differs from the reference, as expected)"; \
	else \
	    echo "retiming_proof_free: FAIL ($* with a free read word ended without a counterexample)"; exit 1; \
	fi
