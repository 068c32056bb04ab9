# ----------------------------------------------------------------------------
# simulation.mk : Poppy recipes of the reset and scan simulations
# ----------------------------------------------------------------------------

POPPY           ?= poppy
SIM_SEED        ?= 1
SIM_DIR          = $(CHECK_DIR)/sim
CELL_MODELS      = $(SIM_DIR)/asap7_cells.v
SRAM_MODEL       = tb/fakeram_256x64.sv
SIM_OPTIONS      = -nospecify --seed $(SIM_SEED) --threads $(CHECK_THREADS)

# The design in each view: RTL, synthesized netlist, layout netlist
RESET_X_VIEWS        = rtl synth layout
RESET_X_DESIGN_rtl   = $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
RESET_X_DESIGN_synth = $(NETLIST)
RESET_X_DESIGN_layout = $(LAYOUT_NETLIST)

# The reset simulation takes the ID, the clock period and the reset lengths
# from the reference model of the design file.
RESET_X_MODEL     = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["model"])' \
                      $(DESIGN_JSON))

# Planted faults: a core reset shorter than the pipeline, and the RTL with
# an ID version one above the model's
RESET_X_CASE_ARGS      = -f tests/cases/reset_x_short_reset.f
RESET_X_CTRL           = $(filter %/dpd_ctrl.sv,$(RESET_X_DESIGN_rtl))
RESET_X_CTRL_CASE      = $(CHECK_DIR)/cases/dpd_ctrl_next_version.sv
RESET_X_VERSION_DESIGN = $(filter-out $(RESET_X_CTRL),$(RESET_X_DESIGN_rtl)) $(RESET_X_CTRL_CASE)

.PHONY: reset-x scan-sim reset-x-case reset-x-version-case scan-sim-case

# The kit's cell models, repeated for every threshold voltage
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# $(1) design files, $(2) log, $(3) more arguments
reset_x_sim = $(POPPY) sim $(RESET_X_MODEL) $(1) $(SRAM_MODEL) -v $(CELL_MODELS) tests/reset_x/reset_x_tb.sv \
              --top reset_x_tb $(SIM_OPTIONS) $(3) > $(2) 2>&1

# $(1) netlist, $(2) log
scan_sim = $(POPPY) sim $(1) $(SRAM_MODEL) -v $(CELL_MODELS) tests/scan_shift/scan_shift_tb.sv \
           --top scan_shift_tb $(SIM_OPTIONS) +chains=$(SCAN_CHAIN_FILE) $(SCAN_SIM_ARGS) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
reset-x: $(CELL_MODELS) layout-netlist
	@test -f $(NETLIST) || { echo "reset_x: FAIL ($(NETLIST) is missing)"; exit 1; }
	@status=0; \
	$(foreach view,$(RESET_X_VIEWS), \
	    echo "reset_x: $(view)"; \
	    $(call reset_x_sim,$(RESET_X_DESIGN_$(view)),$(SIM_DIR)/reset_x_$(view).log) || status=1; \
	    grep 'reset_x: ' $(SIM_DIR)/reset_x_$(view).log || tail -20 $(SIM_DIR)/reset_x_$(view).log;) \
	exit $$status

reset-x-case: $(CELL_MODELS)
	@test -f $(NETLIST) || { echo "reset_x: FAIL ($(NETLIST) is missing)"; exit 1; }
	@$(call reset_x_sim,$(NETLIST),$(SIM_DIR)/reset_x_case.log,$(RESET_X_CASE_ARGS)); \
	result=$$?; \
	grep 'reset_x: ' $(SIM_DIR)/reset_x_case.log || tail -20 $(SIM_DIR)/reset_x_case.log; \
	$(call case_verdict,reset_x,$(SIM_DIR)/reset_x_case.log,reset_x: dac_data unknown)

reset-x-version-case: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/id_version_off.py $(RESET_X_CTRL) $(RESET_X_CTRL_CASE)
	@$(call reset_x_sim,$(RESET_X_VERSION_DESIGN),$(SIM_DIR)/reset_x_version_case.log); \
	result=$$?; \
	grep 'reset_x: ' $(SIM_DIR)/reset_x_version_case.log || tail -20 $(SIM_DIR)/reset_x_version_case.log; \
	$(call case_verdict,reset_x,$(SIM_DIR)/reset_x_version_case.log,reset_x: register reads do not match)

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
scan-sim: $(CELL_MODELS) layout-netlist
	@test -f $(SCAN_CHAIN_FILE) || { echo "scan_shift: FAIL ($(SCAN_CHAIN_FILE) is missing)"; exit 1; }
	@$(call scan_sim,$(LAYOUT_NETLIST),$(SIM_DIR)/scan_shift.log); result=$$?; \
	grep 'scan_shift: ' $(SIM_DIR)/scan_shift.log || tail -20 $(SIM_DIR)/scan_shift.log; \
	exit $$result

scan-sim-case: $(CELL_MODELS) layout-netlist
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/break_scan_chain.py $(LAYOUT_NETLIST) $(SCAN_CHAIN_FILE) \
	    $(CHECK_DIR)/cases/broken_chain.v
	@$(call scan_sim,$(CHECK_DIR)/cases/broken_chain.v,$(SIM_DIR)/scan_shift_case.log); \
	result=$$?; \
	grep 'scan_shift: ' $(SIM_DIR)/scan_shift_case.log || tail -20 $(SIM_DIR)/scan_shift_case.log; \
	$(call case_verdict,scan_shift,$(SIM_DIR)/scan_shift_case.log,scan_shift: FAIL .1 of)

# ----------------------------------------------------------------------------
# FIR products against the four-product sum
# ----------------------------------------------------------------------------
FIR_PRODUCT_PARTS = rtl/dpd_clock_gate.sv rtl/dpd_booth_encode.sv rtl/dpd_booth_rows.sv \
                    rtl/dpd_csa.sv rtl/dpd_csa_tree.sv

# $(1) FIR source, $(2) log
fir_product_sim = $(POPPY) sim $(1) $(FIR_PRODUCT_PARTS) -v $(CELL_MODELS) \
                  tests/fir_product/fir_product_tb.sv --top fir_product_tb $(SIM_OPTIONS) > $(2) 2>&1

.PHONY: fir-product fir-product-case

fir-product: $(CELL_MODELS)
	@$(call fir_product_sim,rtl/dpd_fir.sv,$(SIM_DIR)/fir_product.log); result=$$?; \
	grep 'fir_product: ' $(SIM_DIR)/fir_product.log || tail -20 $(SIM_DIR)/fir_product.log; \
	exit $$result

fir-product-case: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/fir_wrong_sign.py rtl/dpd_fir.sv $(CHECK_DIR)/cases/dpd_fir_wrong_sign.sv
	@$(call fir_product_sim,$(CHECK_DIR)/cases/dpd_fir_wrong_sign.sv,$(SIM_DIR)/fir_product_case.log); \
	result=$$?; \
	grep 'fir_product: FAIL' $(SIM_DIR)/fir_product_case.log || tail -20 $(SIM_DIR)/fir_product_case.log; \
	$(call case_verdict,fir_product,$(SIM_DIR)/fir_product_case.log,fir_product: FAIL)

# ----------------------------------------------------------------------------
# Shift mode after a capture read, RTL with assertions
# ----------------------------------------------------------------------------
# Runs: a capture read and then shift from the four-state start, shift from a
# random start state with no capture run, one run for each seed, and the
# capture run with the read register loaded one edge early after the
# return to func mode, which must stop on load_cycle to show that the check
# is armed again. A run stops at its first error.
SHIFT_ENTRY_DESIGN  = $(RESET_X_DESIGN_rtl)
SHIFT_ENTRY_BENCH   = tests/compare/compare_axi_master.sv tests/shift_entry/shift_entry_tb.sv
SHIFT_ENTRY_SEEDS  ?= 1 2 3 4
SHIFT_ENTRY_OPTIONS = -nospecify --threads $(CHECK_THREADS) --stop-after-errors 1
SHIFT_ENTRY_ARMED   = read_multicycle_check: select_data_q load 1, expected 0

# Planted case: the check as it was before the func-mode condition, on the
# capture run
SHIFT_ENTRY_CASE_DIR    = $(CHECK_DIR)/cases/read_check_in_shift
SHIFT_ENTRY_CASE_DESIGN = $(patsubst rtl/%,$(SHIFT_ENTRY_CASE_DIR)/rtl/%,$(SHIFT_ENTRY_DESIGN))
SHIFT_ENTRY_CASE_EXPECT = read_multicycle_check: select_data_q changed off the second edge

# $(1) design files, $(2) log, $(3) more arguments
shift_entry_sim = $(POPPY) sim $(RESET_X_MODEL) $(1) $(SRAM_MODEL) -v $(CELL_MODELS) $(SHIFT_ENTRY_BENCH) \
                  --top shift_entry_tb $(SHIFT_ENTRY_OPTIONS) $(3) > $(2) 2>&1

# $(1) log: its first error with the assertion's name and time, else the
# bench's own FAIL line
shift_entry_error = { awk '/^ERROR: /{sub(/^ERROR: [^ ]* /, ""); message = $$0; next} \
                          message && /Time:/{n = split($$4, scope, "."); \
                          print message " (" scope[n] " at " $$2 " ps)"; exit}' $(1); \
                      grep -m 1 '^shift_entry: FAIL' $(1); } | head -1

# $(1) run, $(2) log: the bench's PASS line after a clean exit, else the
# first error
shift_entry_verdict = if [ $$result -eq 0 ] && grep -q '^shift_entry: PASS' $(2); then \
                          echo "shift_entry: $(1): $$(grep -m 1 '^shift_entry: PASS' $(2) | cut -d ' ' -f 2-)"; \
                      else \
                          echo "shift_entry: FAIL ($(1): $$($(call shift_entry_error,$(2))), see $(2))"; status=1; \
                      fi

.PHONY: shift-entry shift-entry-case

shift-entry: $(CELL_MODELS)
	@status=0; \
	$(call shift_entry_sim,$(SHIFT_ENTRY_DESIGN),$(SIM_DIR)/shift_entry.log,--seed $(SIM_SEED)); result=$$?; \
	$(call shift_entry_verdict,capture run,$(SIM_DIR)/shift_entry.log); \
	for seed in $(SHIFT_ENTRY_SEEDS); do \
	    log=$(SIM_DIR)/shift_entry_idle_$$seed.log; \
	    $(call shift_entry_sim,$(SHIFT_ENTRY_DESIGN),$$log,--seed $$seed +skip_capture \
	        --two-state=random:$$seed --two-state-module dpd_top); result=$$?; \
	    $(call shift_entry_verdict,random start $$seed,$$log); \
	done; \
	log=$(SIM_DIR)/shift_entry_armed.log; \
	$(call shift_entry_sim,$(SHIFT_ENTRY_DESIGN),$$log,--seed $(SIM_SEED) +early_load); result=$$?; \
	if [ $$result -ne 0 ] && grep -q '$(SHIFT_ENTRY_ARMED)' $$log; then \
	    echo "shift_entry: early load after the return stops on load_cycle"; \
	else \
	    echo "shift_entry: FAIL (early load after the return: $$($(call shift_entry_error,$$log)), see $$log)"; \
	    status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "shift_entry: PASS"; fi; \
	exit $$status

shift-entry-case: $(CELL_MODELS)
	@rm -rf $(SHIFT_ENTRY_CASE_DIR) && mkdir -p $(SHIFT_ENTRY_CASE_DIR)
	@cp -r rtl $(SHIFT_ENTRY_CASE_DIR)/rtl
	@patch -d $(SHIFT_ENTRY_CASE_DIR)/rtl -p2 --quiet --no-backup-if-mismatch < tests/cases/read_check_in_shift.patch \
	    || { echo "shift_entry_case: FAIL (the old check does not apply)"; exit 1; }
	@$(call shift_entry_sim,$(SHIFT_ENTRY_CASE_DESIGN),$(SHIFT_ENTRY_CASE_DIR)/shift_entry.log,--seed $(SIM_SEED)); \
	result=$$?; \
	grep -m 1 -h '$(SHIFT_ENTRY_CASE_EXPECT)' $(SHIFT_ENTRY_CASE_DIR)/shift_entry.log; \
	$(call case_verdict,shift_entry,$(SHIFT_ENTRY_CASE_DIR)/shift_entry.log,$(SHIFT_ENTRY_CASE_EXPECT))

# ----------------------------------------------------------------------------
# FIR rounding ties at every tap count
# ----------------------------------------------------------------------------
FIR_TIES_BENCH = tests/fir_ties/fir_ties_bench.sv tests/fir_ties/fir_ties_tb.sv

# $(1) FIR source, $(2) log
fir_ties_sim = $(POPPY) sim $(1) $(FIR_PRODUCT_PARTS) -v $(CELL_MODELS) $(FIR_TIES_BENCH) \
               --top fir_ties_tb $(SIM_OPTIONS) > $(2) 2>&1

.PHONY: fir-ties fir-ties-case

fir-ties: $(CELL_MODELS)
	@$(call fir_ties_sim,rtl/dpd_fir.sv,$(SIM_DIR)/fir_ties.log); result=$$?; \
	grep 'fir_ties: ' $(SIM_DIR)/fir_ties.log || tail -20 $(SIM_DIR)/fir_ties.log; \
	exit $$result

# The last pair added from bit 3 at every tap count, which loses a carry out
# of column 2 at 2 and 5 taps
fir-ties-case: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/fir_low_column_three.py rtl/dpd_fir.sv \
	    $(CHECK_DIR)/cases/dpd_fir_low_column_three.sv
	@$(call fir_ties_sim,$(CHECK_DIR)/cases/dpd_fir_low_column_three.sv,$(SIM_DIR)/fir_ties_case.log); \
	result=$$?; \
	grep 'fir_ties: ' $(SIM_DIR)/fir_ties_case.log | grep -v ' output ' || tail -20 $(SIM_DIR)/fir_ties_case.log; \
	$(call case_verdict,fir_ties,$(SIM_DIR)/fir_ties_case.log,fir_ties: FAIL at 2 5 taps)
