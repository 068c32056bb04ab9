# ----------------------------------------------------------------------------
# mutant_equivalence.mk : eqcheck proofs of mutants against the RTL
# ----------------------------------------------------------------------------
# A mutant of MUTANT_EQUIVALENCE_PROOFS is proved to change no output of its
# scope: the RTL of MUTANT_RTL_DIR, written as a reference of the scope's top,
# against its copy with tests/cases/mutant_NAME.patch, synthesized, after the
# scope's reset. MUTANT_EQUIVALENCE_SCOPE=TOP takes another top for every
# mutant of the call, such as dpd_top for the whole block. A proof at a unit's
# boundary covers the block only through that unit's outputs.

# coef_load, coef_read_word and capture_out_position end with no answer
# (exit 2) here, as in R25, and again on the grade's RTL: the first two
# after 1,490 s of relation search, the third after 315 s. They are proved
# by model checking in proofs/mutant_proofs.mk, and their eqcheck runs stay
# out of mutant-proofs.
MUTANT_EQUIVALENCE_PROOFS        = rotator_row
MUTANT_EQUIVALENCE_CASES         = coef_address
MUTANT_EQUIVALENCE_DIR           = $(MUTANT_BUILD_DIR)/equivalence_proofs
MUTANT_EQUIVALENCE_JOB           = tools/mutant_equivalence_job.yaml
MUTANT_EQUIVALENCE_SCOPES        = $(wildcard tests/cases/scope_*.sv)
MUTANT_EQUIVALENCE_THREADS      ?= 3
MUTANT_EQUIVALENCE_WALL         ?= 1800
MUTANT_EQUIVALENCE_SEARCH       ?= $(MUTANT_EQUIVALENCE_WALL)
MUTANT_EQUIVALENCE_TARGETS       = $(MUTANT_EQUIVALENCE_PROOFS:%=mutant-proof-%)
MUTANT_EQUIVALENCE_CASE_TARGETS  = $(MUTANT_EQUIVALENCE_CASES:%=mutant-proof-case-%)

# Scope of each mutant, the smallest that holds its argument
MUTANT_EQUIVALENCE_SCOPE_rotator_row           = scope_rotator_table
MUTANT_EQUIVALENCE_SCOPE_coef_address          = dpd_coef

# Clocks, claim and constants of each top. A unit takes the core reset for
# the block's minimum of 64 cycles. The table and rotator have no reset: they
# run 64 ticks with the marker held at 0, as it is during a core reset, and
# every other input free. Nothing but the marker's own delay line reads it.
# The same claim with mode settled gave no answer, because the search then
# starts from any state of the pipeline.
MUTANT_EQUIVALENCE_CYCLES                         = 64
MUTANT_EQUIVALENCE_CLOCKS_DEFAULT                 = clk
MUTANT_EQUIVALENCE_CLAIM_DEFAULT                  = mode: reset\nreset: {rst: 1}\nreset_cycles: $(MUTANT_EQUIVALENCE_CYCLES)\nunset_registers: chosen_after_reset
MUTANT_EQUIVALENCE_CONSTANTS_DEFAULT              = $(SCAN_ENABLE_PORT): 0
MUTANT_EQUIVALENCE_CLOCKS_dpd_top                 = $(EQCHECK_CLOCKS)
MUTANT_EQUIVALENCE_CLAIM_dpd_top                  = mode: reset\nreset: {core_rst_n: 0, cfg_rst_n: 0}\nreset_cycles: $(MUTANT_EQUIVALENCE_CYCLES)\nunset_registers: chosen_after_reset
MUTANT_EQUIVALENCE_CLAIM_scope_rotator_table      = mode: reset\nreset: {marker: 0}\nreset_cycles: $(MUTANT_EQUIVALENCE_CYCLES)\nunset_registers: chosen_after_reset
MUTANT_EQUIVALENCE_CONSTANTS_scope_rotator_table  =

proof_scope     = $(or $(MUTANT_EQUIVALENCE_SCOPE),$(MUTANT_EQUIVALENCE_SCOPE_$(1)))
proof_value     = $(if $(filter undefined,$(origin MUTANT_EQUIVALENCE_$(1)_$(2))),$(MUTANT_EQUIVALENCE_$(1)_DEFAULT),$(MUTANT_EQUIVALENCE_$(1)_$(2)))

.PHONY: mutant-proofs mutant-proof-cases $(MUTANT_EQUIVALENCE_TARGETS) $(MUTANT_EQUIVALENCE_CASE_TARGETS)
mutant-proofs: $(MUTANT_EQUIVALENCE_TARGETS)
mutant-proof-cases: $(MUTANT_EQUIVALENCE_CASE_TARGETS)

# ----------------------------------------------------------------------------
# One proof: mutant_proof NAME
# ----------------------------------------------------------------------------
define mutant_proof
	@rm -rf $(MUTANT_EQUIVALENCE_DIR)/$(1) && mkdir -p $(MUTANT_EQUIVALENCE_DIR)/$(1)/in
	@for lib in $(LIB_FILES); do \
	    zcat -f $$lib > $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/$$(basename $$lib .gz) || exit 1; \
	done

# Mutant copy of the RTL
	@cp -r $(MUTANT_RTL_DIR) $(MUTANT_EQUIVALENCE_DIR)/$(1)/rtl
	@cd $(MUTANT_EQUIVALENCE_DIR)/$(1)/rtl && patch -p2 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/mutant_$(1).patch \
	    || { echo "mutant_proof: FAIL ($(1) does not apply)"; exit 1; }

# Reference of the RTL, and the mutant as a netlist with its stages,
# which guide the search
	@$(GATESYN) ref --top $(call proof_scope,$(1)) \
	    $(addprefix --lib $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/,$(EQCHECK_LIBERTY)) \
	    --blackbox $(EQCHECK_BOXES) --threads $(MUTANT_EQUIVALENCE_THREADS) \
	    --findings $(MUTANT_EQUIVALENCE_DIR)/$(1)/golden.findings -o $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/golden.v \
	    $(MUTANT_RTL_DIR)/*.sv $(MUTANT_EQUIVALENCE_SCOPES) > $(MUTANT_EQUIVALENCE_DIR)/$(1)/golden.log 2>&1 \
	    || { tail -20 $(MUTANT_EQUIVALENCE_DIR)/$(1)/golden.log; exit 1; }
	@$(GATESYN) --top $(call proof_scope,$(1)) \
	    $(addprefix --lib $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/,$(EQCHECK_LIBERTY)) \
	    --threads $(MUTANT_EQUIVALENCE_THREADS) --same-polarity --stages $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/stages \
	    -o $(MUTANT_EQUIVALENCE_DIR)/$(1)/in/mutant.v \
	    $(MUTANT_EQUIVALENCE_DIR)/$(1)/rtl/*.sv $(MUTANT_EQUIVALENCE_SCOPES) > $(MUTANT_EQUIVALENCE_DIR)/$(1)/mutant.log 2>&1 \
	    || { tail -20 $(MUTANT_EQUIVALENCE_DIR)/$(1)/mutant.log; exit 1; }

# Job
	@sed -e 's|@TOP@|$(call proof_scope,$(1))|' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@CLAIM@|$(call proof_value,CLAIM,$(call proof_scope,$(1)))|' \
	    -e 's|@CLOCKS@|$(call yaml_list,$(call proof_value,CLOCKS,$(call proof_scope,$(1))))|' \
	    -e 's|@CONSTANTS@|$(call proof_value,CONSTANTS,$(call proof_scope,$(1)))|' \
	    -e 's|@THREADS@|$(MUTANT_EQUIVALENCE_THREADS)|' \
	    -e 's|@WALL@|$(MUTANT_EQUIVALENCE_WALL)|' \
	    $(MUTANT_EQUIVALENCE_JOB) > $(MUTANT_EQUIVALENCE_DIR)/$(1)/job.yaml

# The search for a relation between the registers stops at its own share of
# the time, which is set to the whole budget here. This is a time limit and
# leaves the claim unchanged.
	@echo "mutant_proof: $(1) in $(call proof_scope,$(1)), $(MUTANT_EQUIVALENCE_THREADS) threads, $(MUTANT_EQUIVALENCE_WALL) s, log $(MUTANT_EQUIVALENCE_DIR)/$(1)/run.log"
	@cd $$(readlink -f $(MUTANT_EQUIVALENCE_DIR)/$(1)) && \
	    EQCHECK_SEARCH_S=$(MUTANT_EQUIVALENCE_SEARCH) /usr/bin/time -f "$(TIME_FORMAT)" -o run.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > run.exit; \
	    grep -E 'Verdict|Found difference' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	    cat run.time; echo "eqcheck: exit $$(cat run.exit)"
endef

# ----------------------------------------------------------------------------
# Proofs: only exit 0 passes, and exit 2 is no answer
# ----------------------------------------------------------------------------
$(MUTANT_EQUIVALENCE_TARGETS): mutant-proof-%: $(MUTANT_EQUIVALENCE_JOB) $(MUTANT_EQUIVALENCE_SCOPES)
	$(call mutant_proof,$*)
	@result=$$(cat $(MUTANT_EQUIVALENCE_DIR)/$*/run.exit); \
	if [ $$result -eq 0 ]; then \
	    echo "mutant_proof: PASS $* changes no output of $(call proof_scope,$*) after its reset, $(SCAN_ENABLE_PORT) at 0"; \
	else \
	    echo "mutant_proof: FAIL $* not proved equal to the RTL in $(call proof_scope,$*)"; \
	fi; exit $$result

# ----------------------------------------------------------------------------
# Planted case: a mutant that the bench catches must end with a difference
# ----------------------------------------------------------------------------
$(MUTANT_EQUIVALENCE_CASE_TARGETS): mutant-proof-case-%: $(MUTANT_EQUIVALENCE_JOB) $(MUTANT_EQUIVALENCE_SCOPES)
	$(call mutant_proof,$*)
	@result=$$(cat $(MUTANT_EQUIVALENCE_DIR)/$*/run.exit); \
	if [ $$result -eq 1 ] && grep -q 'NOT-EQUIVALENT' $(MUTANT_EQUIVALENCE_DIR)/$*/run.log; then \
	    echo "mutant_proof_case: PASS (the proof found the difference of $*)"; \
	else \
	    echo "mutant_proof_case: FAIL ($* ended with exit $$result, not a difference)"; exit 1; \
	fi
