# ----------------------------------------------------------------------------
# equivalence.mk : eqcheck recipe, routed netlist against the RTL
# ----------------------------------------------------------------------------

EQCHECK              ?= eqcheck
EQCHECK_THREADS      ?= 6
EQCHECK_WALL         ?= 1800
EQCHECK_SEARCH       ?= 1200
EQCHECK_NETLIST      ?= $(FINAL_NETLIST)
EQCHECK_RTL          ?= $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
EQCHECK_JOB           = tools/equivalence_job.yaml
EQCHECK_CLOCKS        = clk_core clk_cfg
EQCHECK_BOXES         = $(MACRO_MASTER)

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
EQCHECK_DIR          ?= $(BUILD_DIR)/eqcheck
EQCHECK_INPUTS        = $(EQCHECK_DIR)/in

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

# Netlist copy
	@perl -0pe '$(EQCHECK_PORT_CUT)' $(EQCHECK_NETLIST) > $(EQCHECK_INPUTS)/netlist.v

# Job
	@sed -e 's|@TOP@|$(DESIGN_NAME)|' \
	    -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(EQCHECK_LIBERTY),'in/$(lib)'))|" \
	    -e 's|@CLOCKS@|$(call yaml_list,$(EQCHECK_CLOCKS))|' \
	    -e 's|@CONSTANTS@|$(EQCHECK_CONSTANTS)|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml

# Only exit 0 passes. Exit 2 is no answer and can hide a real difference.
# The search for the register relation stops at its own time share and then
# ends as no-proof, not as a spent budget. Its default share is too short for
# the routed netlist of release 2.0 on a loaded machine, so it is set here.
# This is a time limit alone and leaves the claim unchanged.
	@echo "eqcheck: $(EQCHECK_NETLIST) with $(EQCHECK_THREADS) threads, log $(EQCHECK_DIR)/eqcheck.log"
	@cd $$(readlink -f $(EQCHECK_DIR)) && \
	    EQCHECK_SEARCH_S=$(EQCHECK_SEARCH) /usr/bin/time -f "$(TIME_FORMAT)" -o run.time \
	    $(EQCHECK) --config job.yaml > run.log 2>&1; result=$$?; \
	    grep -E 'Verdict|Found difference' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	    cat run.time; echo "eqcheck: exit $$result"; \
	    if [ $$result -eq 0 ]; then \
	        echo "equivalence: PASS $(notdir $(EQCHECK_NETLIST)) equal to the RTL, $(SCAN_ENABLE_PORT) at 0"; \
	    else \
	        echo "equivalence: FAIL $(notdir $(EQCHECK_NETLIST)) not proved equal to the RTL"; \
	    fi; exit $$result

# Name that the Makefile uses for this check
.PHONY: equivalence
equivalence: eqcheck
