# ----------------------------------------------------------------------------
# compare.mk : Poppy recipe of the retimed block against the reference
# ----------------------------------------------------------------------------
# Both blocks run side by side on one random stream of samples, bus transfers
# and resets, the retimed copy with its module names prefixed, and every
# output is compared in every cycle. The reference RTL comes from
# retiming-reference in proofs/retiming.mk.

COMPARE_DIR      = $(RETIMING_DIR)/compare
COMPARE_SEEDS   ?= 1 2 3 4
COMPARE_CYCLES  ?= 2000000
COMPARE_BENCH    = tests/compare/compare_axi_master.sv tests/compare/compare_tb.sv
COMPARE_OPTIONS  = -nospecify --threads 1 --build-threads 1

# $(1) RTL folder of the retimed block, $(2) run folder, $(3) seed, $(4) cycles,
# $(5) more plusargs
compare_sim = rm -rf $(2)/rtl && \
    python3 tests/compare/prefix_modules.py grade_ $(2)/rtl $(1)/*.sv > /dev/null && \
    /usr/bin/time -f "$(TIME_FORMAT)" -o $(2)/run.time $(POPPY) sim $(RETIMING_REFERENCE_RTL)/*.sv $(2)/rtl/*.sv $(SRAM_MODEL) -v $(CELL_MODELS) \
        $(COMPARE_BENCH) --top compare_tb $(COMPARE_OPTIONS) --seed $(3) +seed=$(3) +cycles=$(4) \
        $(if $(COMPARE_CAPTURE_READ_LATER),+capture_read_later) $(5) > $(2)/seed_$(3).log 2>&1

COMPARE_TARGETS = compare-read-resets $(COMPARE_SEEDS:%=compare-seed-%)

.PHONY: compare compare-case compare-read-resets compare-read-resets-case
compare: $(COMPARE_TARGETS)

compare-seed-%: retiming-reference $(CELL_MODELS)
	@mkdir -p $(COMPARE_DIR)/$*
	@$(call compare_sim,$(RETIMING_RTL_DIR),$(COMPARE_DIR)/$*,$*,$(COMPARE_CYCLES)); \
	    result=$$?; echo "compare: seed $*, $$(tail -1 $(COMPARE_DIR)/$*/run.time)"; \
	    grep '^compare: ' $(COMPARE_DIR)/$*/seed_$*.log | head -16 || tail -20 $(COMPARE_DIR)/$*/seed_$*.log; \
	    grep -q '^compare: PASS' $(COMPARE_DIR)/$*/seed_$*.log && [ $$result -eq 0 ]

# A core reset in each cycle of an accepted capture read, then random
# traffic
COMPARE_RESET_DIR    = $(COMPARE_DIR)/read_resets
COMPARE_RESET_CYCLES = 200000

compare-read-resets: retiming-reference $(CELL_MODELS)
	@mkdir -p $(COMPARE_RESET_DIR)
	@$(call compare_sim,$(RETIMING_RTL_DIR),$(COMPARE_RESET_DIR),1,$(COMPARE_RESET_CYCLES),+read_resets); \
	    result=$$?; echo "compare: read resets, $$(tail -1 $(COMPARE_RESET_DIR)/run.time)"; \
	    grep '^compare: ' $(COMPARE_RESET_DIR)/seed_1.log | head -30 || tail -20 $(COMPARE_RESET_DIR)/seed_1.log; \
	    grep -q '^compare: PASS' $(COMPARE_RESET_DIR)/seed_1.log && [ $$result -eq 0 ]

# Planted case: the fault of tests/cases/retiming_fault_magsq.patch in a copy
# of the retimed RTL must give a mismatch.
COMPARE_CASE_DIR    = $(RETIMING_DIR)/compare_case
COMPARE_CASE_CYCLES = 100000

compare-case: retiming-reference $(CELL_MODELS)
	@rm -rf $(COMPARE_CASE_DIR) && mkdir -p $(COMPARE_CASE_DIR)/faulty
	@cp $(RETIMING_RTL_DIR)/*.sv $(COMPARE_CASE_DIR)/faulty/
	@patch -d $(COMPARE_CASE_DIR)/faulty -p2 --quiet --no-backup-if-mismatch \
	    < tests/cases/retiming_fault_magsq.patch \
	    || { echo "compare_case: FAIL (the fault does not apply)"; exit 1; }
	@$(call compare_sim,$(COMPARE_CASE_DIR)/faulty,$(COMPARE_CASE_DIR),1,$(COMPARE_CASE_CYCLES)); \
	    result=$$?; grep -m 3 '^compare: .*reference' $(COMPARE_CASE_DIR)/seed_1.log; \
	    $(call case_verdict,compare,$(COMPARE_CASE_DIR)/seed_1.log,compare: FAIL)

# Planted case: the control unit keeps through its reset a capture answer
# that meets it, tests/cases/compare_read_reset_fault.patch. Only the reset
# cases in and just after the cycle of the done see it.
COMPARE_RESET_CASE_DIR = $(RETIMING_DIR)/compare_read_resets_case

compare-read-resets-case: retiming-reference $(CELL_MODELS)
	@rm -rf $(COMPARE_RESET_CASE_DIR) && mkdir -p $(COMPARE_RESET_CASE_DIR)/faulty
	@cp $(RETIMING_RTL_DIR)/*.sv $(COMPARE_RESET_CASE_DIR)/faulty/
	@patch -d $(COMPARE_RESET_CASE_DIR)/faulty -p2 --quiet --no-backup-if-mismatch \
	    < tests/cases/compare_read_reset_fault.patch \
	    || { echo "compare_read_resets_case: FAIL (the fault does not apply)"; exit 1; }
	@$(call compare_sim,$(COMPARE_RESET_CASE_DIR)/faulty,$(COMPARE_RESET_CASE_DIR),1,0,+read_resets); \
	    result=$$?; grep '^compare: reset case' $(COMPARE_RESET_CASE_DIR)/seed_1.log; \
	    $(call case_verdict,compare_read_resets,$(COMPARE_RESET_CASE_DIR)/seed_1.log,compare: FAIL)
