# ----------------------------------------------------------------------------
# retiming_equivalence.mk : eqcheck proofs of the retimed units
# ----------------------------------------------------------------------------
# Each unit of RETIMING_RTL_DIR is synthesized, and its netlist is proved
# twice: against the reference unit with its registers free to move, which
# is the claim, and against its own RTL with the registers paired, which
# shows that synthesis kept the function. Together they prove the retimed
# unit equal to the reference from the cycle that the claim names. The
# reference RTL comes from retiming-reference in proofs/retiming.mk, and
# the units from its settings for the reference (RETIMING_EQUIVALENCE_UNITS,
# and RETIMING_EQUIVALENCE_PROVED for make retiming-equivalence).
RETIMING_EQUIVALENCE_DIR      = $(RETIMING_DIR)/equivalence
RETIMING_EQUIVALENCE_JOB      = tools/retiming_equivalence_job.yaml
RETIMING_EQUIVALENCE_THREADS ?= 1
RETIMING_EQUIVALENCE_WALL    ?= 1800

# Claim of each unit. A unit without a reset is claimed equal after its
# depth from any power-up, a unit with one after the block's minimum reset
# of 64 cycles.
RETIMING_EQUIVALENCE_SETTLED  = mode: settled\nsettle_ticks: 12
RETIMING_EQUIVALENCE_RESET    = mode: reset\nreset: {rst: 1}\nreset_cycles: 64\nunset_registers: chosen_after_reset
RETIMING_EQUIVALENCE_CLAIM_rotator = $(RETIMING_EQUIVALENCE_SETTLED)
RETIMING_EQUIVALENCE_CLAIM_magsq   = $(RETIMING_EQUIVALENCE_SETTLED)
RETIMING_EQUIVALENCE_CLAIM_sincos  = $(RETIMING_EQUIVALENCE_SETTLED)
RETIMING_EQUIVALENCE_CLAIM_fir     = $(RETIMING_EQUIVALENCE_RESET)
RETIMING_EQUIVALENCE_CLAIM_horner  = $(RETIMING_EQUIVALENCE_RESET)
RETIMING_EQUIVALENCE_CONSTANTS_fir    = $(SCAN_ENABLE_PORT): 0
RETIMING_EQUIVALENCE_CONSTANTS_horner = $(SCAN_ENABLE_PORT): 0

RETIMING_EQUIVALENCE_TARGETS = $(RETIMING_EQUIVALENCE_UNITS:%=retiming-equivalence-%)

.PHONY: retiming-equivalence $(RETIMING_EQUIVALENCE_TARGETS) retiming-equivalence-case
retiming-equivalence: $(RETIMING_EQUIVALENCE_PROVED:%=retiming-equivalence-%)

# ----------------------------------------------------------------------------
# One unit: retiming_equivalence UNIT, RTL folder, run folder
# ----------------------------------------------------------------------------
# $(1) unit, $(2) golden name, $(3) claim, $(4) run folder
define retiming_equivalence_job
	@sed -e 's|@TOP@|$(RETIMING_TOP_$(1))|' -e 's|@GOLDEN@|$(2)|g' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@CLAIM@|$(3)|' -e 's|@CONSTANTS@|$(RETIMING_EQUIVALENCE_CONSTANTS_$(1))|' \
	    -e 's|@THREADS@|$(RETIMING_EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(RETIMING_EQUIVALENCE_WALL)|' \
	    $(RETIMING_EQUIVALENCE_JOB) > $(4)/$(2).yaml
	@cd $$(readlink -f $(4)) && \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o $(2).time $(EQCHECK) --config $(2).yaml > $(2).log 2>&1; \
	    echo $$? > $(2).exit; \
	    grep -E 'Verdict|Found difference' $(2).log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-160; \
	    echo "eqcheck: $(2), $$(tail -1 $(2).time), exit $$(cat $(2).exit)"
endef

define retiming_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in
	@for lib in $(LIB_FILES); do \
	    zcat -f $$lib > $(3)/in/$$(basename $$lib .gz) || exit 1; \
	done
	@echo "retiming_equivalence: $(1) ($(strip $(RETIMING_TOP_$(1)) $(RETIMING_PARAMETERS_$(1)))), log $(3)"
	@$(GATESYN) ref --top $(RETIMING_TOP_$(1)) $(addprefix --lib $(3)/in/,$(EQCHECK_LIBERTY)) \
	    $(addprefix -G ,$(RETIMING_PARAMETERS_$(1))) \
	    --blackbox $(EQCHECK_BOXES) --threads $(RETIMING_EQUIVALENCE_THREADS) -o $(3)/in/reference.v \
	    $(RETIMING_REFERENCE_RTL)/*.sv $(RETIMING_FILES_$(1)) > $(3)/reference.log 2>&1 \
	    || { tail -20 $(3)/reference.log; exit 1; }
	@$(GATESYN) ref --top $(RETIMING_TOP_$(1)) $(addprefix --lib $(3)/in/,$(EQCHECK_LIBERTY)) \
	    $(addprefix -G ,$(RETIMING_PARAMETERS_$(1))) \
	    --blackbox $(EQCHECK_BOXES) --threads $(RETIMING_EQUIVALENCE_THREADS) -o $(3)/in/retimed.v \
	    $(2)/*.sv $(RETIMING_FILES_$(1)) > $(3)/retimed.log 2>&1 \
	    || { tail -20 $(3)/retimed.log; exit 1; }
	@$(GATESYN) --top $(RETIMING_TOP_$(1)) $(addprefix --lib $(3)/in/,$(EQCHECK_LIBERTY)) \
	    $(addprefix -G ,$(RETIMING_PARAMETERS_$(1))) \
	    --threads $(RETIMING_EQUIVALENCE_THREADS) --same-polarity --stages $(3)/in/stages \
	    -o $(3)/in/netlist.v $(2)/*.sv $(RETIMING_FILES_$(1)) > $(3)/synthesis.log 2>&1 \
	    || { tail -20 $(3)/synthesis.log; exit 1; }
	$(call retiming_equivalence_job,$(1),reference,$(RETIMING_EQUIVALENCE_CLAIM_$(1)),$(3))
	$(call retiming_equivalence_job,$(1),retimed,mode: replace,$(3))
endef

# ----------------------------------------------------------------------------
# Proofs: both must exit 0
# ----------------------------------------------------------------------------
$(RETIMING_EQUIVALENCE_TARGETS): retiming-equivalence-%: retiming-reference $(RETIMING_EQUIVALENCE_JOB)
	$(call retiming_equivalence,$*,$(RETIMING_RTL_DIR),$(RETIMING_EQUIVALENCE_DIR)/$*)
	@if [ $$(cat $(RETIMING_EQUIVALENCE_DIR)/$*/reference.exit) -eq 0 ] \
	    && [ $$(cat $(RETIMING_EQUIVALENCE_DIR)/$*/retimed.exit) -eq 0 ]; then \
	    echo "retiming_equivalence: PASS $* equal to the reference"; \
	else \
	    echo "retiming_equivalence: FAIL $* not proved equal to the reference"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Planted case: the fault of tests/cases/retiming_fault_magsq.patch
# ----------------------------------------------------------------------------
# The netlist of the faulty unit must differ from the reference (exit 1).
RETIMING_EQUIVALENCE_CASE_DIR = $(RETIMING_EQUIVALENCE_DIR)/case_magsq

retiming-equivalence-case: retiming-reference $(RETIMING_EQUIVALENCE_JOB)
	@rm -rf $(RETIMING_EQUIVALENCE_CASE_DIR)_rtl && mkdir -p $(RETIMING_EQUIVALENCE_CASE_DIR)_rtl
	@cp $(RETIMING_RTL_DIR)/*.sv $(RETIMING_EQUIVALENCE_CASE_DIR)_rtl/
	@patch -d $(RETIMING_EQUIVALENCE_CASE_DIR)_rtl -p2 --quiet --no-backup-if-mismatch \
	    < tests/cases/retiming_fault_magsq.patch \
	    || { echo "retiming_equivalence_case: FAIL (the fault does not apply)"; exit 1; }
	$(call retiming_equivalence,magsq,$(RETIMING_EQUIVALENCE_CASE_DIR)_rtl,$(RETIMING_EQUIVALENCE_CASE_DIR))
	@result=$$(cat $(RETIMING_EQUIVALENCE_CASE_DIR)/reference.exit); \
	$(call case_verdict,retiming_equivalence,$(RETIMING_EQUIVALENCE_CASE_DIR)/reference.log,Verdict: NOT-EQUIVALENT (exit 1))
