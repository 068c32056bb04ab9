# ----------------------------------------------------------------------------
# power.mk : power at TT on the bench workload, from a placed layout
# ----------------------------------------------------------------------------

POWER_DIR          = $(BUILD_DIR)/power
PLACE_POWER_ODB   ?= $(BUILD_DIR)/2_place.odb
PLACE_POWER_SPEF  ?=
POWER_TAG          = $(basename $(notdir $(PLACE_POWER_ODB)))
VERILATOR         ?= verilator

# The limits' fixed figure of each macro master, added to every instance
LIMITS_FILE        = signoff/$(LEVEL_NAME).limits.toml
POWER_MACRO_MW     = $(shell python3 -c 'import sys, tomllib; \
    figures = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
    print(" ".join("%s %s" % item for item in figures.items()))' $(LIMITS_FILE))

# Synthesis record of the RTL register bits, by which the activity moves to
# the flops
POWER_REGISTER_RECORD ?= $(SYNTH_DIR)/registers.tsv

# ----------------------------------------------------------------------------
# Workload simulation
# ----------------------------------------------------------------------------
# The locked testbench runs unchanged inside a wrapper that dumps the DUT's
# activity as SAIF. The simulator needs models of the kit cells that the RTL
# instantiates.
design_value       = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(eval(sys.argv[2], {}, {"design": design}))' $(DESIGN_JSON) '$(1)')
BENCH_FILES       := $(call design_value," ".join(design["bench"]["files"]))
BENCH_PERIOD_NS   := $(call design_value,design["clocks"][0]["period_ns"])
POWER_SIM_SOURCES  = tests/power/kit_cells.sv $(RTL_FILES) $(BENCH_FILES) tests/power/workload_activity_tb.sv
POWER_SIM          = $(POWER_DIR)/obj/workload_activity
POWER_RTL_ACTIVITY ?= $(POWER_DIR)/workload.saif
POWER_RTL_SCOPE   ?= workload_activity_tb.bench.dut

$(POWER_SIM): $(POWER_SIM_SOURCES)
	@mkdir -p $(POWER_DIR)
	@echo "power: building the workload simulation, log $(POWER_DIR)/build.log"
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    --trace-saif --trace-underscore --x-initial unique --x-assign unique \
	    --output-split-cfuncs 1000 -j $(THREADS) --Mdir $(POWER_DIR)/obj \
	    --top-module workload_activity_tb -o workload_activity -Imodel -Itb -Irtl \
	    $(POWER_SIM_SOURCES) > $(POWER_DIR)/build.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/workload.saif: $(POWER_SIM)
	@$(POWER_SIM) +test=workload +period_ns=$(BENCH_PERIOD_NS) +activity=$@.partial \
	    > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log \
	    || { echo "power: FAIL (the workload test did not pass)"; tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@mv $@.partial $@
	@grep '^FIGURE' $(POWER_DIR)/workload.log

# ----------------------------------------------------------------------------
# Power of a layout
# ----------------------------------------------------------------------------
# A placed database gets parasitics estimated from placement. With
# PLACE_POWER_SPEF the same session reads a routed database with its SPEF.
.PHONY: place-power place-power-case place-power-unlisted-case

# $(1) RTL activity, $(2) its DUT scope, $(3) register record, $(4) name of
# the outputs and the log
power_session = LAYOUT_CORNERS=typical ODB_IN=$(PLACE_POWER_ODB) POWER_SPEF=$(PLACE_POWER_SPEF) \
    POWER_CELLS=$(POWER_DIR)/$(4).cells.txt POWER_RENAME=scripts/power_activity.py \
    POWER_RTL_ACTIVITY=$(1) POWER_RTL_SCOPE=$(2) POWER_REGISTER_RECORD=$(3) \
    POWER_ACTIVITY=$(POWER_DIR)/$(4).saif POWER_UNMATCHED=$(POWER_DIR)/$(4)_unmatched.txt \
    POWER_MACRO_MW="$(POWER_MACRO_MW)" PYTHON=$(PYTHON) $(call layout_command,power.tcl) \
    > $(LOG_DIR)/power_$(4).log 2>&1

place-power: $(POWER_RTL_ACTIVITY) $(POWER_REGISTER_RECORD)
	@test -f $(PLACE_POWER_ODB) || { echo "power: FAIL ($(PLACE_POWER_ODB) is missing)"; exit 1; }
	@mkdir -p $(LOG_DIR)
	@$(call power_session,$(POWER_RTL_ACTIVITY),$(POWER_RTL_SCOPE),$(POWER_REGISTER_RECORD),$(POWER_TAG)); \
	result=$$?; \
	grep '^power' $(LOG_DIR)/power_$(POWER_TAG).log || tail -20 $(LOG_DIR)/power_$(POWER_TAG).log; \
	exit $$result

$(POWER_REGISTER_RECORD): $(BUILD_DIR)/stamps/synth
	@test -f $@ || { echo "power: FAIL (synthesis wrote no register record $@)"; exit 1; }

# The activity read one level above the DUT, so that only the bench's own
# signals of the port names match and no register finds its activity
place-power-case: $(POWER_RTL_ACTIVITY) $(POWER_REGISTER_RECORD)
	@mkdir -p $(LOG_DIR)
	@$(call power_session,$(POWER_RTL_ACTIVITY),workload_activity_tb.bench,$(POWER_REGISTER_RECORD),case); \
	result=$$?; \
	grep '^power' $(LOG_DIR)/power_case.log || tail -20 $(LOG_DIR)/power_case.log; \
	$(call case_verdict,power,$(LOG_DIR)/power_case.log,power_activity: FAIL .neither matched nor listed: [0-9]* register bits)

# One register of the record renamed, as a synthesis change that the record
# does not follow would leave it: its bit has no cell and no reason
POWER_CASE_REGISTER = u_axi.address_q[15]
POWER_CASE_RECORD   = $(POWER_DIR)/case_registers.tsv

place-power-unlisted-case: $(POWER_RTL_ACTIVITY) $(POWER_REGISTER_RECORD)
	@mkdir -p $(LOG_DIR)
	@awk -F'\t' -v OFS='\t' '$$1 == "$(POWER_CASE_REGISTER)" && $$2 == "kept" { $$3 = "renamed_" $$3; found = 1 } \
	    { print } END { exit !found }' $(POWER_REGISTER_RECORD) > $(POWER_CASE_RECORD) \
	    || { echo "power_unlisted_case: FAIL ($(POWER_CASE_REGISTER) is not a kept register of the record)"; exit 1; }
	@$(call power_session,$(POWER_RTL_ACTIVITY),$(POWER_RTL_SCOPE),$(POWER_CASE_RECORD),unlisted_case); \
	result=$$?; \
	grep '^power' $(LOG_DIR)/power_unlisted_case.log || tail -20 $(LOG_DIR)/power_unlisted_case.log; \
	$(call case_verdict,power_unlisted,$(LOG_DIR)/power_unlisted_case.log,power_activity: FAIL .neither matched nor listed: 1 register bits)
