# ----------------------------------------------------------------------------
# mutants.mk : planted mutants that the locked testbench must catch
# ----------------------------------------------------------------------------
# Each mutant survived draws beyond sign-off's own, and the testbench got a
# test for it. The mutant is applied to a copy of the RTL in MUTANT_RTL_DIR,
# and the testbench must fail on it with the message of that test.

MUTANT_RTL_DIR   ?= rtl
MUTANT_BUILD_DIR ?= build/mutants
MUTANT_CASE_DIR   = $(MUTANT_BUILD_DIR)/cases
MUTANT_CASES      = coef_address horner_marker capture_read fir_encode capture_reset

MUTANT_EXPECT_coef_address  = sample [0-9]*: dac_data [0-9a-f]*, model
MUTANT_EXPECT_horner_marker = first sample of a new set with p2 bit 0 at 0
MUTANT_EXPECT_capture_read  = capture state 2 after the drain of a run with a refused read
MUTANT_EXPECT_fir_encode    = sample [0-9]*: dac_data [0-9a-f]*, model
MUTANT_EXPECT_capture_reset = before the core reset of [0-9]* reached the logic, expected RUNNING

MUTANT_CASE_TARGETS = $(MUTANT_CASES:%=mutant-case-%)

.PHONY: mutant-cases $(MUTANT_CASE_TARGETS)
mutant-cases: $(MUTANT_CASE_TARGETS)

# The copy's design file names the patched RTL, and its sign-off
# configuration that design file.
$(MUTANT_CASE_TARGETS): mutant-case-%:
	@rm -rf $(MUTANT_CASE_DIR)/$* && mkdir -p $(MUTANT_CASE_DIR)/$*
	@cp -r $(MUTANT_RTL_DIR) $(MUTANT_CASE_DIR)/$*/rtl
	@patch -d $(MUTANT_CASE_DIR)/$*/rtl -p2 --quiet --no-backup-if-mismatch < tests/cases/mutant_$*.patch \
	    || { echo "mutant_$*_case: FAIL (the mutant does not apply)"; exit 1; }
	@sed 's#"rtl/#"$(MUTANT_CASE_DIR)/$*/rtl/#' $(DESIGN_JSON) > $(MUTANT_CASE_DIR)/$*/design.json
	@sed 's#^design *=.*#design = "$(MUTANT_CASE_DIR)/$*/design.json"#; s/^name = .*//' \
	    $(SIGNOFF_CONFIG) > $(MUTANT_CASE_DIR)/$*/case.toml
	@signoff run $(MUTANT_CASE_DIR)/$*/case.toml --only bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/mutant_$* > $(MUTANT_CASE_DIR)/$*/case.log 2>&1; \
	    result=$$?; grep -E '^(PASS|FAIL|ERROR) +bench' $(MUTANT_CASE_DIR)/$*/case.log; \
	    cat build/signoff/mutant_$*/bench/run.*.log > $(MUTANT_CASE_DIR)/$*/runs.log 2>/dev/null; \
	    grep -m 1 '$(MUTANT_EXPECT_$*)' $(MUTANT_CASE_DIR)/$*/runs.log; \
	    $(call case_verdict,mutant_$*,$(MUTANT_CASE_DIR)/$*/runs.log,$(MUTANT_EXPECT_$*))

# ----------------------------------------------------------------------------
# Early load of the capture read register
# ----------------------------------------------------------------------------
# select_data_q loads at the first edge after the macro access instead of
# the second. A simulation without delays still reads the right word there,
# so the testbench must fail on the assertion read_multicycle_check.
EARLY_LOAD_DIR    = $(MUTANT_CASE_DIR)/capture_early_load
EARLY_LOAD_EXPECT = read_multicycle_check: select_data_q load 1, expected 0

.PHONY: capture-early-load-case
capture-early-load-case:
	@rm -rf $(EARLY_LOAD_DIR) && mkdir -p $(EARLY_LOAD_DIR)
	@cp -r $(MUTANT_RTL_DIR) $(EARLY_LOAD_DIR)/rtl
	@patch -d $(EARLY_LOAD_DIR)/rtl -p2 --quiet --no-backup-if-mismatch < tests/cases/capture_early_load.patch \
	    || { echo "capture_early_load_case: FAIL (the early load does not apply)"; exit 1; }
	@sed 's#"rtl/#"$(EARLY_LOAD_DIR)/rtl/#' $(DESIGN_JSON) > $(EARLY_LOAD_DIR)/design.json
	@sed 's#^design *=.*#design = "$(EARLY_LOAD_DIR)/design.json"#; s/^name = .*//' \
	    $(SIGNOFF_CONFIG) > $(EARLY_LOAD_DIR)/case.toml
	@signoff run $(EARLY_LOAD_DIR)/case.toml --only bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/capture_early_load > $(EARLY_LOAD_DIR)/case.log 2>&1; \
	    result=$$?; grep -E '^(PASS|FAIL|ERROR) +bench' $(EARLY_LOAD_DIR)/case.log; \
	    cat build/signoff/capture_early_load/bench/run.*.log > $(EARLY_LOAD_DIR)/runs.log 2>/dev/null; \
	    grep -m 1 '$(EARLY_LOAD_EXPECT)' $(EARLY_LOAD_DIR)/runs.log; \
	    $(call case_verdict,capture_early_load,$(EARLY_LOAD_DIR)/runs.log,$(EARLY_LOAD_EXPECT))
