# ----------------------------------------------------------------------------
# mutant_proofs.mk : model-checked proofs of mutants of the RTL
# ----------------------------------------------------------------------------
# Each proof builds a miter of the RTL against its copy with
# tests/cases/mutant_NAME.patch, at the smallest scope that holds the
# argument, and runs SymbiYosys on it. Both copies start from one arbitrary
# state, the reset is held for the block's minimum of 64 cycles at the start
# and at least as long whenever it rises again, scan_en is 0, and the outputs
# and the SRAM pins are asserted equal after the first reset. Only a PASS of
# sby passes; a time-out or an unknown result fails.

MUTANT_MODEL_PROOFS      = capture_out_position coef_load coef_read_word
MUTANT_MODEL_PROOF_CASES = coef_address
MUTANT_MODEL_PROOF_DIR   = $(MUTANT_BUILD_DIR)/model_proofs
MUTANT_MODEL_SCOPES      = $(wildcard tests/cases/scope_*.sv)

MUTANT_MODEL_TARGETS      = $(MUTANT_MODEL_PROOFS:%=mutant-model-proof-%)
MUTANT_MODEL_CASE_TARGETS = $(MUTANT_MODEL_PROOF_CASES:%=mutant-model-proof-case-%)

# Scope, engine and invariant of each mutant. PDR finds its own invariant
# and runs without the hand-written one, which only the induction takes.
# PDR did not finish on the capture mutant in 20 minutes. The coefficient
# mutants also pass by induction, with MUTANT_MODEL_ENGINE_NAME=induction.
MUTANT_MODEL_SCOPE_capture_out_position = dpd_capture
MUTANT_MODEL_SCOPE_coef_load            = scope_coef_marker
MUTANT_MODEL_SCOPE_coef_read_word       = scope_coef_marker
MUTANT_MODEL_SCOPE_coef_address         = dpd_coef

MUTANT_MODEL_ENGINE_capture_out_position = induction
MUTANT_MODEL_ENGINE_coef_load            = pdr
MUTANT_MODEL_ENGINE_coef_read_word       = pdr
MUTANT_MODEL_ENGINE_coef_address         = pdr

# The planted case gives each claim its own assertion, so that the trace
# names the one that fails.
MUTANT_MODEL_SPLIT_coef_address = 1

MUTANT_MODEL_INVARIANT_capture_out_position = proofs/capture_out_position_invariant.sv
MUTANT_MODEL_INVARIANT_coef_load            = proofs/coef_load_invariant.sv proofs/coef_reload_facts.sv
MUTANT_MODEL_INVARIANT_coef_read_word       = proofs/coef_read_word_invariant.sv proofs/coef_reload_facts.sv

# The datapath units of the marker scope are kept once, for both copies.
# None of these mutants touches them, which the recipe checks.
MUTANT_MODEL_SHARED_scope_coef_marker = dpd_magsq dpd_horner dpd_rotator dpd_fir

model_scope  = $(MUTANT_MODEL_SCOPE_$(1))
model_shared = $(MUTANT_MODEL_SHARED_$(call model_scope,$(1)))

.PHONY: mutant-model-proofs mutant-model-proof-cases $(MUTANT_MODEL_TARGETS) $(MUTANT_MODEL_CASE_TARGETS)
mutant-model-proofs: $(MUTANT_MODEL_TARGETS)
mutant-model-proof-cases: $(MUTANT_MODEL_CASE_TARGETS)

# ----------------------------------------------------------------------------
# One proof: mutant_model_proof NAME
# ----------------------------------------------------------------------------
define mutant_model_proof
	@rm -rf $(MUTANT_MODEL_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_MODEL_PROOF_DIR)/$(1)
	@cp -r $(MUTANT_RTL_DIR) $(MUTANT_MODEL_PROOF_DIR)/$(1)/rtl
	@cd $(MUTANT_MODEL_PROOF_DIR)/$(1)/rtl && patch -p2 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/mutant_$(1).patch \
	    || { echo "mutant_model_proof: FAIL ($(1) does not apply)"; exit 1; }
	@for unit in $(call model_shared,$(1)); do \
	    if grep -q "^+++ b/rtl/$$unit.sv" tests/cases/mutant_$(1).patch; then \
	        echo "mutant_model_proof: FAIL ($(1) changes $$unit, which the miter keeps once)"; exit 1; \
	    fi; \
	done
	@PROOF_TOP=$(call model_scope,$(1)) \
	    PROOF_GOLD="$$(ls $(abspath $(MUTANT_RTL_DIR))/*.sv | grep -v /dpd_sram.sv) $(abspath $(MUTANT_MODEL_SCOPES)) $(CURDIR)/proofs/proof_cells.sv" \
	    PROOF_GATE="$$(ls $(CURDIR)/$(MUTANT_MODEL_PROOF_DIR)/$(1)/rtl/*.sv | grep -v /dpd_sram.sv) $(abspath $(MUTANT_MODEL_SCOPES)) $(CURDIR)/proofs/proof_cells.sv" \
	    PROOF_SHARED="$(call model_shared,$(1))" PROOF_SPLIT=$(or $(MUTANT_MODEL_SPLIT_$(1)),0) \
	    PROOF_INVARIANT="$(if $(filter induction,$(MUTANT_MODEL_ENGINE_$(1))),$(abspath $(MUTANT_MODEL_INVARIANT_$(1))))" \
	    PROOF_OUT=$(CURDIR)/$(MUTANT_MODEL_PROOF_DIR)/$(1)/proof.il \
	    yosys -q -y proofs/mutant_miter.py > $(MUTANT_MODEL_PROOF_DIR)/$(1)/miter.log 2>&1 \
	    || { tail -20 $(MUTANT_MODEL_PROOF_DIR)/$(1)/miter.log; echo "mutant_model_proof: FAIL ($(1) miter)"; exit 1; }
	@grep '^proof:' $(MUTANT_MODEL_PROOF_DIR)/$(1)/miter.log
	@cp proofs/mutant_$(MUTANT_MODEL_ENGINE_$(1)).sby $(MUTANT_MODEL_PROOF_DIR)/$(1)/proof.sby
	@echo "mutant_model_proof: $(1) in $(call model_scope,$(1)), $(MUTANT_MODEL_ENGINE_$(1)), log $(MUTANT_MODEL_PROOF_DIR)/$(1)/run.log"
	@cd $(MUTANT_MODEL_PROOF_DIR)/$(1) && \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o run.time sby -f proof.sby > run.log 2>&1; echo $$? > run.exit; \
	    grep -E 'summary: +(engine|successful|failed|counterexample)|DONE' run.log | sed 's/^SBY *[0-9:]* //'; \
	    cat run.time; echo "sby: exit $$(cat run.exit)"
endef

# ----------------------------------------------------------------------------
# Proofs: only a PASS of sby passes
# ----------------------------------------------------------------------------
$(MUTANT_MODEL_TARGETS): mutant-model-proof-%: proofs/mutant_miter.py proofs/proof_cells.sv $(MUTANT_MODEL_SCOPES)
	$(call mutant_model_proof,$*)
	@if [ $$(cat $(MUTANT_MODEL_PROOF_DIR)/$*/run.exit) -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(MUTANT_MODEL_PROOF_DIR)/$*/run.log; then \
	    echo "mutant_model_proof: PASS $* changes no output of $(call model_scope,$*) after its reset, scan_en at 0"; \
	else \
	    echo "mutant_model_proof: FAIL $* not proved equal to the RTL in $(call model_scope,$*)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Planted case: a mutant that changes an output must end with a trace
# ----------------------------------------------------------------------------
$(MUTANT_MODEL_CASE_TARGETS): mutant-model-proof-case-%: proofs/mutant_miter.py proofs/proof_cells.sv $(MUTANT_MODEL_SCOPES)
	$(call mutant_model_proof,$*)
	@if grep -q 'DONE (FAIL, rc=2)' $(MUTANT_MODEL_PROOF_DIR)/$*/run.log \
	    && grep -q 'summary: *failed assertion' $(MUTANT_MODEL_PROOF_DIR)/$*/run.log \
	    && grep -q 'summary: counterexample trace' $(MUTANT_MODEL_PROOF_DIR)/$*/run.log; then \
	    echo "mutant_model_proof_case: PASS (the proof found a trace in which $* changes an output)"; \
	else \
	    echo "mutant_model_proof_case: FAIL ($* ended without a counterexample)"; exit 1; \
	fi
