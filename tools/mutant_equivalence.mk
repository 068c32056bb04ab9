# ----------------------------------------------------------------------------
# mutant_equivalence.mk : eqcheck proofs of mutants against the patched RTL
# ----------------------------------------------------------------------------
# A mutant of ECO_MUTANT_PROOFS is proved to change no output of its scope:
# the patched RTL, written as a reference of the scope's top, against its copy
# with tests/cases/eco_mutant_NAME.patch, synthesized, after the scope's reset.
# ECO_PROOF_SCOPE=TOP takes another top for every mutant of the call, such as
# dpd_top for the whole block. A proof at a unit's boundary covers the block
# only through that unit's outputs.

ECO_MUTANT_PROOFS    = coef_load capture_out_position coef_read_word rotator_row
ECO_PROOF_CASES      = coef_address
ECO_PROOF_DIR        = $(ECO_BUILD_DIR)/mutant_proofs
ECO_PROOF_JOB        = tools/mutant_equivalence_job.yaml
ECO_PROOF_SCOPES     = $(wildcard tests/cases/eco_scope_*.sv)
ECO_PROOF_THREADS   ?= 3
ECO_PROOF_WALL      ?= 1800
ECO_PROOF_SEARCH    ?= $(ECO_PROOF_WALL)
ECO_PROOF_TARGETS    = $(ECO_MUTANT_PROOFS:%=eco-mutant-proof-%)
ECO_PROOF_CASE_TARGETS = $(ECO_PROOF_CASES:%=eco-mutant-proof-case-%)

# Scope of each mutant, the smallest that holds its argument
ECO_PROOF_SCOPE_coef_load            = eco_scope_coef_marker
ECO_PROOF_SCOPE_coef_read_word       = eco_scope_coef_marker
ECO_PROOF_SCOPE_capture_out_position = dpd_capture
ECO_PROOF_SCOPE_rotator_row          = eco_scope_rotator_table
ECO_PROOF_SCOPE_coef_address         = dpd_coef

# Clocks, claim and constants of each top. A unit takes the core reset for
# the block's minimum of 64 cycles. The table and rotator have no reset: they
# run 64 ticks with the marker held at 0, as it is during a core reset, and
# every other input free. Nothing but the marker's own delay line reads it.
# The same claim with mode settled gave no answer, because the search then
# starts from any state of the pipeline.
ECO_PROOF_CYCLES                     = 64
ECO_PROOF_CLOCKS_DEFAULT             = clk
ECO_PROOF_CLAIM_DEFAULT              = mode: reset\nreset: {rst: 1}\nreset_cycles: $(ECO_PROOF_CYCLES)\nunset_registers: chosen_after_reset
ECO_PROOF_CONSTANTS_DEFAULT          = $(SCAN_ENABLE_PORT): 0
ECO_PROOF_CLOCKS_dpd_top             = $(EQCHECK_CLOCKS)
ECO_PROOF_CLAIM_dpd_top              = mode: reset\nreset: {core_rst_n: 0, cfg_rst_n: 0}\nreset_cycles: $(ECO_PROOF_CYCLES)\nunset_registers: chosen_after_reset
ECO_PROOF_CLAIM_eco_scope_rotator_table     = mode: reset\nreset: {marker: 0}\nreset_cycles: $(ECO_PROOF_CYCLES)\nunset_registers: chosen_after_reset
ECO_PROOF_CONSTANTS_eco_scope_rotator_table =

proof_scope     = $(or $(ECO_PROOF_SCOPE),$(ECO_PROOF_SCOPE_$(1)))
proof_value     = $(if $(filter undefined,$(origin ECO_PROOF_$(1)_$(2))),$(ECO_PROOF_$(1)_DEFAULT),$(ECO_PROOF_$(1)_$(2)))

.PHONY: eco-mutant-proofs eco-mutant-proof-cases $(ECO_PROOF_TARGETS) $(ECO_PROOF_CASE_TARGETS)
eco-mutant-proofs: $(ECO_PROOF_TARGETS)
eco-mutant-proof-cases: $(ECO_PROOF_CASE_TARGETS)

# ----------------------------------------------------------------------------
# One proof: eco_mutant_proof NAME
# ----------------------------------------------------------------------------
define eco_mutant_proof
	@rm -rf $(ECO_PROOF_DIR)/$(1) && mkdir -p $(ECO_PROOF_DIR)/$(1)/in
	@for lib in $(LIB_FILES); do \
	    zcat -f $$lib > $(ECO_PROOF_DIR)/$(1)/in/$$(basename $$lib .gz) || exit 1; \
	done

# Mutant copy of the patched RTL
	@cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_PROOF_DIR)/$(1)/rtl
	@cd $(ECO_PROOF_DIR)/$(1)/rtl && patch -p2 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/eco_mutant_$(1).patch \
	    || { echo "eco_mutant_proof: FAIL ($(1) does not apply)"; exit 1; }

# Reference of the patched RTL, and the mutant as a netlist with its stages,
# which guide the search
	@$(GATESYN) ref --top $(call proof_scope,$(1)) \
	    $(addprefix --lib $(ECO_PROOF_DIR)/$(1)/in/,$(EQCHECK_LIBERTY)) \
	    --blackbox $(EQCHECK_BOXES) --threads $(ECO_PROOF_THREADS) \
	    --findings $(ECO_PROOF_DIR)/$(1)/golden.findings -o $(ECO_PROOF_DIR)/$(1)/in/golden.v \
	    $(ECO_SOURCE_DIR)/rtl/*.sv $(ECO_PROOF_SCOPES) > $(ECO_PROOF_DIR)/$(1)/golden.log 2>&1 \
	    || { tail -20 $(ECO_PROOF_DIR)/$(1)/golden.log; exit 1; }
	@$(GATESYN) --top $(call proof_scope,$(1)) \
	    $(addprefix --lib $(ECO_PROOF_DIR)/$(1)/in/,$(EQCHECK_LIBERTY)) \
	    --threads $(ECO_PROOF_THREADS) --same-polarity --stages $(ECO_PROOF_DIR)/$(1)/in/stages \
	    -o $(ECO_PROOF_DIR)/$(1)/in/mutant.v \
	    $(ECO_PROOF_DIR)/$(1)/rtl/*.sv $(ECO_PROOF_SCOPES) > $(ECO_PROOF_DIR)/$(1)/mutant.log 2>&1 \
	    || { tail -20 $(ECO_PROOF_DIR)/$(1)/mutant.log; exit 1; }

# Job
	@sed -e 's|@TOP@|$(call proof_scope,$(1))|' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@CLAIM@|$(call proof_value,CLAIM,$(call proof_scope,$(1)))|' \
	    -e 's|@CLOCKS@|$(call yaml_list,$(call proof_value,CLOCKS,$(call proof_scope,$(1))))|' \
	    -e 's|@CONSTANTS@|$(call proof_value,CONSTANTS,$(call proof_scope,$(1)))|' \
	    -e 's|@THREADS@|$(ECO_PROOF_THREADS)|' \
	    -e 's|@WALL@|$(ECO_PROOF_WALL)|' \
	    $(ECO_PROOF_JOB) > $(ECO_PROOF_DIR)/$(1)/job.yaml

# The search for a relation between the registers stops at its own share of
# the time, which is set to the whole budget here. This is a time limit and
# leaves the claim unchanged.
	@echo "eco_mutant_proof: $(1) in $(call proof_scope,$(1)), $(ECO_PROOF_THREADS) threads, $(ECO_PROOF_WALL) s, log $(ECO_PROOF_DIR)/$(1)/run.log"
	@cd $$(readlink -f $(ECO_PROOF_DIR)/$(1)) && \
	    EQCHECK_SEARCH_S=$(ECO_PROOF_SEARCH) /usr/bin/time -f "$(TIME_FORMAT)" -o run.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > run.exit; \
	    grep -E 'Verdict|Found difference' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	    cat run.time; echo "eqcheck: exit $$(cat run.exit)"
endef

# ----------------------------------------------------------------------------
# Proofs: only exit 0 passes, and exit 2 is no answer
# ----------------------------------------------------------------------------
$(ECO_PROOF_TARGETS): eco-mutant-proof-%: eco-source $(ECO_PROOF_JOB) $(ECO_PROOF_SCOPES)
	$(call eco_mutant_proof,$*)
	@result=$$(cat $(ECO_PROOF_DIR)/$*/run.exit); \
	if [ $$result -eq 0 ]; then \
	    echo "eco_mutant_proof: PASS $* changes no output of $(call proof_scope,$*) after its reset, $(SCAN_ENABLE_PORT) at 0"; \
	else \
	    echo "eco_mutant_proof: FAIL $* not proved equal to the patched RTL in $(call proof_scope,$*)"; \
	fi; exit $$result

# ----------------------------------------------------------------------------
# Planted case: a mutant that the bench catches must end with a difference
# ----------------------------------------------------------------------------
$(ECO_PROOF_CASE_TARGETS): eco-mutant-proof-case-%: eco-source $(ECO_PROOF_JOB) $(ECO_PROOF_SCOPES)
	$(call eco_mutant_proof,$*)
	@result=$$(cat $(ECO_PROOF_DIR)/$*/run.exit); \
	if [ $$result -eq 1 ] && grep -q 'NOT-EQUIVALENT' $(ECO_PROOF_DIR)/$*/run.log; then \
	    echo "eco_mutant_proof_case: PASS (the proof found the difference of $*)"; \
	else \
	    echo "eco_mutant_proof_case: FAIL ($* ended with exit $$result, not a difference)"; exit 1; \
	fi
