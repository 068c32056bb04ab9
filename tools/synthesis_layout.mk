# ----------------------------------------------------------------------------
# synthesis_layout.mk : synthesis and layout recipes for gatesyn and laypnr
# ----------------------------------------------------------------------------

THREADS          ?= 8
GATESYN          ?= gatesyn
LAYPNR           ?= laypnr
SYNTH_SCRIPT      = tools/synth.tcl
HOOK_DIR          = tools/hooks

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# Commands of laypnr's own, sourced from the flow scripts.
CONSTRAINTS_HOOK  = $(HOOK_DIR)/constraints.tcl
PLACE_REPORT_HOOK = $(HOOK_DIR)/place_report.tcl
PLAIN_TIMING_HOOK = $(HOOK_DIR)/plain_timing.tcl
REPAIR_DESIGN_ARGS = -case_ports

# The sign-off aim's coupling estimate before and after the tree is built.
# The full estimate read the placement of run R28a 266.7 ps worse than the
# constraints, 236.6 ps of it on long placed nets that repair had yet to
# sharpen; 1.25 left a margin of 85 ps there. After the tree of the first
# layout of the grade the full estimate still read about 50 ps below the
# constraints, and repair took SLVT to 24.5% of the cells chasing it.
PLACE_AIM_COUPLING = 1.25
ROUTE_AIM_COUPLING = 1.25

# SLVT pass of setup repair
# With SLVT open, repair that starts from an end it cannot mend (a port
# path) sizes every cell of the block together, most of them on paths that
# met: 13,730 threshold swaps took a 65-step trial to 38.8% SLVT. -few_cells
# keeps that pass to the cells of failing paths.
SLVT_REPAIR_ARGS = -few_cells

export CONSTRAINTS_HOOK PLACE_REPORT_HOOK PLAIN_TIMING_HOOK REPAIR_DESIGN_ARGS PLACE_AIM_COUPLING \
       ROUTE_AIM_COUPLING SLVT_REPAIR_ARGS

TIME_FORMAT       = elapsed %e s, peak %M kB

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD_DIR)/stamps/synth: $(SYNTH_RTL_LIST) $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILE) \
                           $(SETTINGS_DIR)/synth.txt
	@mkdir -p $(LOG_DIR) $(SYNTH_DIR) $(@D)
	@echo "synth: $(DESIGN_NAME) with $(THREADS) threads, log $(LOG_DIR)/synth.log"
	@SYNTH_NETLIST=$(NETLIST).partial \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o $(LOG_DIR)/synth.time \
	    $(GATESYN) $(SYNTH_SCRIPT) > $(LOG_DIR)/synth.log 2>&1 \
	    || { grep -E '^(ERROR|synth:)' $(LOG_DIR)/synth.log | head -20; exit 1; }
	@cat $(LOG_DIR)/synth.time >> $(LOG_DIR)/synth.log
	@if cmp -s $(NETLIST).partial $(NETLIST); then rm $(NETLIST).partial; \
	    else mv $(NETLIST).partial $(NETLIST); fi
	@touch $@
	@grep '^synth:' $(LOG_DIR)/synth.log; cat $(LOG_DIR)/synth.time

$(NETLIST): $(BUILD_DIR)/stamps/synth
	@test -f $@

# ----------------------------------------------------------------------------
# Layout steps
# ----------------------------------------------------------------------------
# $(call layout_session,script,log) runs one session on a flow script, with
# its databases and settings in the environment, and $(call layout_command,
# script) is the bare command.
layout_command = $(LAYPNR) -no_init -threads $(THREADS) -exit $(FLOW_DIR)/$(1)
layout_session = $(call layout_command,$(1)) \
    > $(LOG_DIR)/$(2).log 2>&1 || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }

# $(1) step, $(2) script, $(3) database read, $(4) further inputs, $(5) the
# name of a shell test that must pass for the step to run; where it fails
# the database read passes on unchanged.
# A step reruns when its stamp is older than an input. A database equal to
# the one before keeps its time, so the later steps stay as they are.
define layout_step
$(BUILD_DIR)/stamps/$(1): $(3) $(FLOW_DIR)/$(2) $(FLOW_DIR)/setup.tcl $(CONSTRAINTS_HOOK) \
                          $(SDC_FILE) $(SETTINGS_DIR)/common.txt $(SETTINGS_DIR)/$(1).txt $(4)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $$(@D)
	@if $(if $(5),! $$($(5)),false); then \
	    echo "layout: $(1) not needed, $(notdir $(3)) passes on"; \
	    rm -f $(REPORT_DIR)/$(1).rpt; \
	    cp $(3) $(BUILD_DIR)/$(1).odb.partial; \
	else \
	    echo "layout: $(1) with $(THREADS) threads, log $(LOG_DIR)/$(1).log"; \
	    ODB_IN=$(3) ODB_OUT=$(BUILD_DIR)/$(1).odb.partial \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o $(LOG_DIR)/$(1).time \
	    $(call layout_session,$(2),$(1)); \
	    cat $(LOG_DIR)/$(1).time >> $(LOG_DIR)/$(1).log; \
	    grep -E '^[a-z_]+:' $(LOG_DIR)/$(1).log | head -60; cat $(LOG_DIR)/$(1).time; \
	fi
	@cd $(BUILD_DIR) && if cmp -s $(1).odb.partial $(1).odb; then rm $(1).odb.partial; \
	    else mv $(1).odb.partial $(1).odb; fi
	@touch $$@

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/stamps/$(1)
	@test -f $$@
endef
