# ----------------------------------------------------------------------------
# mutant_equivalence.mk : eqcheck proofs of mutants against the patched RTL
# ----------------------------------------------------------------------------
# A mutant of ECO_MUTANT_PROOFS is proved to change no output of the block:
# the patched RTL, written as a reference, against its copy with
# tests/cases/eco_mutant_NAME.patch, synthesized, after both resets.

ECO_MUTANT_PROOFS    = coef_load capture_out_position coef_read_word rotator_row
ECO_PROOF_DIR        = $(ECO_BUILD_DIR)/mutant_proofs
ECO_PROOF_JOB        = tools/mutant_equivalence_job.yaml
ECO_PROOF_THREADS   ?= 3
ECO_PROOF_WALL      ?= 1800
ECO_PROOF_RESETS     = core_rst_n: 0, cfg_rst_n: 0
ECO_PROOF_CYCLES     = 64
ECO_PROOF_TARGETS    = $(ECO_MUTANT_PROOFS:%=eco-mutant-proof-%)

.PHONY: eco-mutant-proofs $(ECO_PROOF_TARGETS)
eco-mutant-proofs: $(ECO_PROOF_TARGETS)

$(ECO_PROOF_TARGETS): eco-mutant-proof-%: eco-source $(ECO_PROOF_JOB)
	@rm -rf $(ECO_PROOF_DIR)/$* && mkdir -p $(ECO_PROOF_DIR)/$*/in
	@for lib in $(LIB_FILES); do \
	    zcat -f $$lib > $(ECO_PROOF_DIR)/$*/in/$$(basename $$lib .gz) || exit 1; \
	done

# Mutant copy of the patched RTL
	@cp -r $(ECO_SOURCE_DIR)/rtl $(ECO_PROOF_DIR)/$*/rtl
	@cd $(ECO_PROOF_DIR)/$*/rtl && patch -p2 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/eco_mutant_$*.patch \
	    || { echo "eco_mutant_proof: FAIL ($* does not apply)"; exit 1; }

# Reference of the patched RTL, and the mutant as a netlist, which eqcheck
# needs for the candidate
	@$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib $(ECO_PROOF_DIR)/$*/in/,$(EQCHECK_LIBERTY)) \
	    --blackbox $(EQCHECK_BOXES) --threads $(ECO_PROOF_THREADS) \
	    --findings $(ECO_PROOF_DIR)/$*/golden.findings -o $(ECO_PROOF_DIR)/$*/in/golden.v \
	    $(ECO_SOURCE_DIR)/rtl/*.sv > $(ECO_PROOF_DIR)/$*/golden.log 2>&1 \
	    || { tail -20 $(ECO_PROOF_DIR)/$*/golden.log; exit 1; }
	@$(GATESYN) --top $(DESIGN_NAME) $(addprefix --lib $(ECO_PROOF_DIR)/$*/in/,$(EQCHECK_LIBERTY)) \
	    --threads $(ECO_PROOF_THREADS) --same-polarity -o $(ECO_PROOF_DIR)/$*/in/mutant.v \
	    $(ECO_PROOF_DIR)/$*/rtl/*.sv > $(ECO_PROOF_DIR)/$*/mutant.log 2>&1 \
	    || { tail -20 $(ECO_PROOF_DIR)/$*/mutant.log; exit 1; }

# Job
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@RESETS@|$(ECO_PROOF_RESETS)|' \
	    -e 's|@RESET_CYCLES@|$(ECO_PROOF_CYCLES)|' \
	    -e 's|@CLOCKS@|$(call yaml_list,$(EQCHECK_CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	    -e 's|@THREADS@|$(ECO_PROOF_THREADS)|' \
	    -e 's|@WALL@|$(ECO_PROOF_WALL)|' \
	    $(ECO_PROOF_JOB) > $(ECO_PROOF_DIR)/$*/job.yaml

# Only exit 0 passes. Exit 2 is no answer and is a failure here.
	@echo "eco_mutant_proof: $* with $(ECO_PROOF_THREADS) threads, log $(ECO_PROOF_DIR)/$*/run.log"
	@cd $$(readlink -f $(ECO_PROOF_DIR)/$*) && \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o run.time $(EQCHECK) --config job.yaml > run.log 2>&1; result=$$?; \
	    grep -E 'Verdict|Found difference' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	    cat run.time; echo "eqcheck: exit $$result"; \
	    if [ $$result -eq 0 ]; then \
	        echo "eco_mutant_proof: PASS $* changes no output after both resets, $(SCAN_ENABLE_PORT) at 0"; \
	    else \
	        echo "eco_mutant_proof: FAIL $* not proved equal to the patched RTL"; \
	    fi; exit $$result
