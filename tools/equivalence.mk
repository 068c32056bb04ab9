# ----------------------------------------------------------------------------
# equivalence.mk : eqcheck recipe, routed netlist against the RTL
# ----------------------------------------------------------------------------

EQCHECK              ?= eqcheck
EQCHECK_THREADS      ?= 6
EQCHECK_WALL         ?= 1800
EQCHECK_NETLIST      ?= $(FINAL_NETLIST)
EQCHECK_RTL          ?= $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
EQCHECK_JOB           = tools/equivalence_job.yaml
EQCHECK_STAGES_SCRIPT = tools/synth_stages.tcl
EQCHECK_CLOCKS        = clk_core clk_cfg
EQCHECK_BOXES         = $(MACRO_MASTER)

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
EQCHECK_DIR          ?= $(BUILD_DIR)/eqcheck
EQCHECK_INPUTS        = $(EQCHECK_DIR)/in
EQCHECK_SYNTH_DIR     = $(EQCHECK_DIR)/synth

# A metal-only change puts registers of the patched RTL on spare flops,
# whose names the stages of its synthesis do not give.
EQCHECK_SPARE_REGISTERS ?= $(if $(filter 1,$(ECO_METAL)),$(ECO_SPARE_REGISTERS))

# ----------------------------------------------------------------------------
# Job values
# ----------------------------------------------------------------------------
comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

EQCHECK_LIBERTY       = $(foreach lib,$(LIB_FILES),$(notdir $(lib:.gz=)))
EQCHECK_CONSTANTS     = $(SCAN_ENABLE_PORT): 0

# The scan outputs leave the port list of the netlist copy and stay as nets
EQCHECK_PORT_CUT      = s{(module\s+$(DESIGN_NAME)\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
                        $$ports =~ s/\s*\b$(SCAN_OUT_PORT)\b\s*,?//; $$ports =~ s/,\s*$$//; \
                        "$$head$$ports$$tail"}se; \
                        s/^(\s*)output(\s*\[[0-9:]+\]\s*$(SCAN_OUT_PORT)\s*;)/$$1wire$$2/m

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The netlist is taken as it stands and not rebuilt, so a netlist older than
# the RTL fails here rather than starting a layout run.
.PHONY: eqcheck

eqcheck: $(EQCHECK_JOB)
	@test -f $(EQCHECK_NETLIST) || { echo "eqcheck: FAIL ($(EQCHECK_NETLIST) is missing)"; exit 1; }
	@rm -rf $(EQCHECK_INPUTS) && mkdir -p $(EQCHECK_INPUTS)

# Libraries, unpacked
	@for lib in $(LIB_FILES); do \
	    zcat -f $$lib > $(EQCHECK_INPUTS)/$$(basename $$lib .gz) || exit 1; \
	done

# Reference without the scan outputs, which the RTL ties low
	@echo "eqcheck: reference of $(DESIGN_NAME), log $(EQCHECK_DIR)/reference.log"
	@$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib $(EQCHECK_INPUTS)/,$(EQCHECK_LIBERTY)) \
	    --blackbox $(EQCHECK_BOXES) --remove-port $(SCAN_OUT_PORT) --threads $(EQCHECK_THREADS) \
	    --findings $(EQCHECK_DIR)/reference.findings -o $(EQCHECK_INPUTS)/reference.v \
	    $(EQCHECK_RTL) > $(EQCHECK_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }

# Synthesis stages, the hints of the register search
# Without hints eqcheck seeks the relation between the registers from random
# runs, drawn anew in each pass, and in some draws it finds none and ends
# with no answer. The stages lead from the reference to the synthesized
# netlist, and the search follows them. Hints are not believed, so the claim
# is unchanged.
	@echo "eqcheck: synthesis stages of $(DESIGN_NAME), log $(EQCHECK_DIR)/stages.log"
	@rm -rf $(EQCHECK_SYNTH_DIR) && mkdir -p $(EQCHECK_SYNTH_DIR)
	@printf '%s\n' $(EQCHECK_RTL) > $(EQCHECK_SYNTH_DIR)/rtl.f
	@SYNTH_DIR=$(EQCHECK_SYNTH_DIR) SYNTH_RTL_LIST=$(EQCHECK_SYNTH_DIR)/rtl.f \
	    SYNTH_NETLIST=$(EQCHECK_SYNTH_DIR)/$(DESIGN_NAME).v SYNTH_STAGES_DIR=$(EQCHECK_INPUTS)/stages \
	    THREADS=$(EQCHECK_THREADS) $(GATESYN) $(EQCHECK_STAGES_SCRIPT) > $(EQCHECK_DIR)/stages.log 2>&1 \
	    || { tail -20 $(EQCHECK_DIR)/stages.log; exit 1; }
	@test -f $(EQCHECK_INPUTS)/stages/hints.lec \
	    || { echo "eqcheck: FAIL (no hints.lec in $(EQCHECK_INPUTS)/stages)"; exit 1; }
	@if cmp -s $(EQCHECK_SYNTH_DIR)/$(DESIGN_NAME).v $(NETLIST); then \
	    echo "eqcheck: stages of the synthesis of $(NETLIST)"; \
	else \
	    echo "eqcheck: stages of a synthesis that differs from $(NETLIST)"; \
	fi

# Netlist copy
	@perl -0pe '$(EQCHECK_PORT_CUT)' $(EQCHECK_NETLIST) > $(EQCHECK_INPUTS)/netlist.v

# Spare flops in the ladder, whose rows name the flop of each register
	@if [ -n "$(EQCHECK_SPARE_REGISTERS)" ]; then \
	    python3 tools/ladder_spares.py $(EQCHECK_SPARE_REGISTERS) $(EQCHECK_INPUTS)/stages/ladder.txt \
	        $(EQCHECK_INPUTS)/netlist.v || exit 1; \
	fi

# Job
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@CLOCKS@|$(call yaml_list,$(EQCHECK_CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml

# Only exit 0 passes. Exit 2 is no answer and can hide a real difference.
	@echo "eqcheck: $(EQCHECK_NETLIST) with $(EQCHECK_THREADS) threads, log $(EQCHECK_DIR)/eqcheck.log"
	@cd $$(readlink -f $(EQCHECK_DIR)) && \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o run.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1; result=$$?; \
	    grep -E 'Verdict|Found difference' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	    python3 -c 'import json; print("eqcheck: hints:", json.load(open("report.json"))["hints"])' \
	        2>/dev/null || echo "eqcheck: hints: no report"; \
	    cat run.time; echo "eqcheck: exit $$result"; \
	    if [ $$result -eq 0 ]; then \
	        echo "equivalence: PASS $(notdir $(EQCHECK_NETLIST)) equal to the RTL, $(SCAN_ENABLE_PORT) at 0"; \
	    else \
	        echo "equivalence: FAIL $(notdir $(EQCHECK_NETLIST)) not proved equal to the RTL"; \
	    fi; exit $$result

# Name that the Makefile uses for this check
.PHONY: equivalence
equivalence: eqcheck

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# One XOR2 of the routed netlist becomes an XNOR2. The recipe must end with
# a difference found (exit 1). No answer (exit 2) does not pass the case.
EQCHECK_CASE_DIR = $(BUILD_DIR)/eqcheck_case

.PHONY: equivalence-case
equivalence-case:
	@rm -rf $(EQCHECK_CASE_DIR) && mkdir -p $(EQCHECK_CASE_DIR)
	@python3 tests/cases/netlist_gate_swap.py $(FINAL_NETLIST) $(EQCHECK_CASE_DIR)/final_swapped.v
	@$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(EQCHECK_CASE_DIR)/final_swapped.v \
	    EQCHECK_DIR=$(EQCHECK_CASE_DIR)/eqcheck > $(EQCHECK_CASE_DIR)/case.log 2>&1; result=$$?; \
	    grep -E '^(Found difference|eqcheck: exit|equivalence:)' $(EQCHECK_CASE_DIR)/case.log; \
	    $(call case_verdict,equivalence,$(EQCHECK_CASE_DIR)/eqcheck/run.log,Verdict: NOT-EQUIVALENT (exit 1))
