# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout recipes for gatesyn and laypnr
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
REPAIR_DESIGN_ARGS = -case_ports
export CONSTRAINTS_HOOK PLACE_REPORT_HOOK REPAIR_DESIGN_ARGS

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
# $(1) step, $(2) script, $(3) database read, $(4) further inputs
# A step reruns when its stamp is older than an input. A database equal to
# the one before keeps its time, so the later steps stay as they are.
define layout_step
$(BUILD_DIR)/stamps/$(1): $(3) $(FLOW_DIR)/$(2) $(FLOW_DIR)/setup.tcl $(CONSTRAINTS_HOOK) \
                          $(SDC_FILE) $(SETTINGS_DIR)/common.txt $(SETTINGS_DIR)/$(1).txt $(4)
	@mkdir -p $(LOG_DIR) $(REPORT_DIR) $$(@D)
	@echo "layout: $(1) with $(THREADS) threads, log $(LOG_DIR)/$(1).log"
	@ODB_IN=$(3) ODB_OUT=$(BUILD_DIR)/$(1).odb.partial \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o $(LOG_DIR)/$(1).time \
	    $(LAYPNR) -no_init -threads $(THREADS) -exit $(FLOW_DIR)/$(2) \
	    > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@cat $(LOG_DIR)/$(1).time >> $(LOG_DIR)/$(1).log
	@cd $(BUILD_DIR) && if cmp -s $(1).odb.partial $(1).odb; then rm $(1).odb.partial; \
	    else mv $(1).odb.partial $(1).odb; fi
	@touch $$@
	@grep -E '^[a-z_]+:' $(LOG_DIR)/$(1).log | head -40; cat $(LOG_DIR)/$(1).time

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/stamps/$(1)
	@test -f $$@
endef
