# ----------------------------------------------------------------------------
# checks.mk : the project's own clock, lane and cell checks
# ----------------------------------------------------------------------------

CHECK_DIR        = build/checks
CHECK_THREADS   ?= 4
CHECK_CORNERS    = ss ff
OPENROAD        ?= openroad
PYTHON          ?= python3

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The routed layout with its parasitics, one file a corner
CHECK_DEF       ?= $(BUILD_DIR)/final.def
CHECK_SPEF_ss   ?= $(BUILD_DIR)/final_ss.spef
CHECK_SPEF_ff   ?= $(BUILD_DIR)/final_ff.spef
CHECK_LIB_ss     = $(LIB_FILES)
CHECK_LIB_ff     = $(FAST_LIB_FILES)

# The layout whose netlist the scan and reset simulations take. The chains
# are stitched after the clock tree, so it is the routed one.
SCAN_DEF        ?= $(CHECK_DEF)
LAYOUT_NETLIST   = $(CHECK_DIR)/netlist/$(DESIGN_NAME).v

# Planted faults
# The lane clock is made heavy enough to move its lane well past the spread
# limit. At 50 times its wire, the six-tap layout read 112 ps, inside it.
CLOCK_CASE_NET    ?= clknet_leaf_*
CLOCK_CASE_FACTOR ?= 8
LANE_CASE_NET     ?= fwd_clk[2]
LANE_CASE_FACTOR  ?= 100
# The gate stands beside its macro pin, so its net is short. At 30 times its
# wire the 65-step layout read 141.9 ps, inside the 227 ps limit.
SRAM_CASE_NET     ?= $(shell awk '/^ *- .*u_macro clk / {print $$2; exit}' $(CHECK_DEF) 2>/dev/null)
SRAM_CASE_FACTOR  ?= 80

# ----------------------------------------------------------------------------
# Recipe parts
# ----------------------------------------------------------------------------
# $(1) corner
corner_env = CHECK_THREADS=$(CHECK_THREADS) CHECK_CORNER=$(1) CHECK_DEF=$(CHECK_DEF) \
             CHECK_SPEF=$(CHECK_SPEF_$(1)) CHECK_LIB_FILES="$(CHECK_LIB_$(1))" \
             CHECK_OUT=$(CHECK_DIR)/lane_table

# $(1) tag, $(2) log: the verdict lines, or the end of the log when there are none
show_log = grep '^$(1):' $(2) || tail -20 $(2)

# $(1) tag, $(2) log, $(3) the line that the fault must cause: a planted
# fault passes when its check fails for that reason
case_verdict = if [ $$result -eq 0 ]; then \
                   echo "$(1)_case: FAIL (the check passed a bad input)"; exit 1; \
               elif grep -q '$(3)' $(2); then \
                   echo "$(1)_case: PASS (the check failed on the bad input)"; \
               else \
                   echo "$(1)_case: FAIL (the check failed for another reason)"; exit 1; \
               fi

.PHONY: clock-report lane-table cell-report layout-netlist clock-report-case clock-report-sram-case \
        clock-report-lead-case lane-table-case cell-report-case drc-windows-case drc-unlisted-case check-cases

# ----------------------------------------------------------------------------
# Clock skew and insertion, both corners
# ----------------------------------------------------------------------------
clock-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	    $(call corner_env,$(corner)) $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	        > $(CHECK_DIR)/clock_report_$(corner).log 2>&1 || status=1; \
	    $(call show_log,clock_report,$(CHECK_DIR)/clock_report_$(corner).log);) \
	exit $$status

# ----------------------------------------------------------------------------
# Lane table, one corner a session
# ----------------------------------------------------------------------------
lane-table:
	@mkdir -p $(CHECK_DIR)/lane_table
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	    $(call corner_env,$(corner)) $(OPENROAD) -no_init -exit scripts/lane_table.tcl \
	        > $(CHECK_DIR)/lane_table_$(corner).log 2>&1 || status=1; \
	    $(call show_log,lane_table,$(CHECK_DIR)/lane_table_$(corner).log);) \
	exit $$status

# ----------------------------------------------------------------------------
# Cells and threshold voltages
# ----------------------------------------------------------------------------
cell-report:
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) scripts/cell_report.py $(CHECK_DEF) $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECK_DIR)/cell_report.log 2>&1; result=$$?; \
	cat $(CHECK_DIR)/cell_report.log; exit $$result

# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------
# Written again when the layout or the script differs from the last time.
# The layout is not a prerequisite, so that a check never starts the layout
# flow.
layout-netlist:
	@test -f $(SCAN_DEF) || { echo "netlist: FAIL ($(SCAN_DEF) is missing)"; exit 1; }
	@mkdir -p $(dir $(LAYOUT_NETLIST))
	@layout_stamp=$$(stat -c '%n %s %Y' $(SCAN_DEF) scripts/placed_netlist.tcl); \
	if [ ! -f $(LAYOUT_NETLIST) ] || [ "$$layout_stamp" != "$$(cat $(LAYOUT_NETLIST).stamp 2>/dev/null)" ]; then \
	    CHECK_DEF=$(SCAN_DEF) CHECK_NETLIST=$(LAYOUT_NETLIST).partial \
	        $(OPENROAD) -no_init -exit scripts/placed_netlist.tcl \
	        > $(dir $(LAYOUT_NETLIST))netlist.log 2>&1 \
	        || { tail -5 $(dir $(LAYOUT_NETLIST))netlist.log; exit 1; }; \
	    mv $(LAYOUT_NETLIST).partial $(LAYOUT_NETLIST); \
	    echo "$$layout_stamp" > $(LAYOUT_NETLIST).stamp; \
	    echo "netlist: $(LAYOUT_NETLIST) from $(SCAN_DEF)"; \
	fi

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
clock-report-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/spef_scale.py $(CHECK_SPEF_ss) $(CHECK_DIR)/cases/heavy_leaf.spef \
	    '$(CLOCK_CASE_NET)' $(CLOCK_CASE_FACTOR)
	@$(call corner_env,ss) CHECK_SPEF=$(CHECK_DIR)/cases/heavy_leaf.spef \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $(CHECK_DIR)/cases/clock_report.log 2>&1; result=$$?; \
	$(call show_log,clock_report,$(CHECK_DIR)/cases/clock_report.log); \
	$(call case_verdict,clock_report,$(CHECK_DIR)/cases/clock_report.log,clock_report: FAIL at ss .clk_core skew)

# One SRAM gate's net made heavy, so that its macro pin's transition breaks
# the limit. Synthesis names that net, so it is taken from the layout.
clock-report-sram-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/spef_scale.py $(CHECK_SPEF_ss) $(CHECK_DIR)/cases/heavy_sram_clock.spef \
	    '$(SRAM_CASE_NET)' $(SRAM_CASE_FACTOR)
	@$(call corner_env,ss) CHECK_SPEF=$(CHECK_DIR)/cases/heavy_sram_clock.spef \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $(CHECK_DIR)/cases/clock_report_sram.log 2>&1; result=$$?; \
	$(call show_log,clock_report,$(CHECK_DIR)/cases/clock_report_sram.log); \
	$(call case_verdict,clock_report,$(CHECK_DIR)/cases/clock_report_sram.log,clock_report: FAIL at ss .*SRAM clock transition)

# The least lead raised above what a tree inside the 60 ps skew limit can
# give, as a run that asks for more lead than was built
LEAD_CASE_MIN ?= 70

clock-report-lead-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call corner_env,ss) CLOCK_CAPTURE_LEAD_MIN=$(LEAD_CASE_MIN) \
	    $(OPENROAD) -no_init -exit scripts/clock_report.tcl \
	    > $(CHECK_DIR)/cases/clock_report_lead.log 2>&1; result=$$?; \
	$(call show_log,clock_report,$(CHECK_DIR)/cases/clock_report_lead.log); \
	$(call case_verdict,clock_report,$(CHECK_DIR)/cases/clock_report_lead.log,clock_report: FAIL at ss .*capture lead)

lane-table-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/spef_scale.py $(CHECK_SPEF_ss) $(CHECK_DIR)/cases/heavy_lane_clock.spef \
	    '$(LANE_CASE_NET)' $(LANE_CASE_FACTOR)
	@$(call corner_env,ss) CHECK_SPEF=$(CHECK_DIR)/cases/heavy_lane_clock.spef \
	    CHECK_OUT=$(CHECK_DIR)/cases/lane_table \
	    $(OPENROAD) -no_init -exit scripts/lane_table.tcl \
	    > $(CHECK_DIR)/cases/lane_table.log 2>&1; result=$$?; \
	{ $(call show_log,lane_table,$(CHECK_DIR)/cases/lane_table.log); } | grep -v '^lane_table: [0-9]'; \
	$(call case_verdict,lane_table,$(CHECK_DIR)/cases/lane_table.log,lane_table: FAIL at ss .*lane spread)

cell-report-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(PYTHON) tests/cases/slvt_heavy_def.py $(CHECK_DEF) $(CHECK_DIR)/cases/slvt_heavy.def
	@$(PYTHON) scripts/cell_report.py $(CHECK_DIR)/cases/slvt_heavy.def $(SC_LEFS) $(MACRO_LEFS) \
	    > $(CHECK_DIR)/cases/cell_report.log 2>&1; result=$$?; \
	$(call show_log,cell_report,$(CHECK_DIR)/cases/cell_report.log); \
	$(call case_verdict,cell_report,$(CHECK_DIR)/cases/cell_report.log,slvt_share .* FAIL)

# One clip of the run's own DRC draw moved a die width east, off its grid
DRC_CASE_DRAW ?= $(firstword $(DRC_DRAWS))
DRC_CASE_DIR   = $(CHECK_DIR)/cases/drc_draw

drc-windows-case:
	@rm -rf $(DRC_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/drc_clip_off_die.py $(DRC_CASE_DRAW) $(DRC_CASE_DIR)
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_CASE_DIR)/drc > $(CHECK_DIR)/cases/drc_windows.log 2>&1; result=$$?; \
	$(call show_log,drc_windows,$(CHECK_DIR)/cases/drc_windows.log); \
	$(call case_verdict,drc_windows,$(CHECK_DIR)/cases/drc_windows.log,drc_windows: FAIL .* fits no window)

# A wired window that no draw took, dropped from the reason list, on the
# run's own draw
DRC_UNLISTED_LIST = $(CHECK_DIR)/cases/drc_unjudged.txt

drc-unlisted-case: $(DRC_WIRED)
	@mkdir -p $(CHECK_DIR)/cases
	@window=$$($(PYTHON) tests/cases/drc_window_unlisted.py $(DRC_UNJUDGED) $(DRC_UNLISTED_LIST)) || exit 1; \
	echo "drc_unlisted: $$window dropped from the reason list"; \
	$(PYTHON_EXE) scripts/drc_windows.py --wired $(DRC_WIRED) --unjudged $(DRC_UNLISTED_LIST) $(DRC_CASE_DRAW) \
	    > $(CHECK_DIR)/cases/drc_unlisted.log 2>&1; result=$$?; \
	grep -E '^drc_windows: ([0-9]+ of|FAIL|PASS)' $(CHECK_DIR)/cases/drc_unlisted.log | cut -c1-160; \
	if [ $$result -eq 0 ]; then echo "drc_unlisted_case: FAIL (the check passed a bad input)"; exit 1; \
	elif grep -qE "neither judged nor listed: (.*, )?$$window(,|$$)" $(CHECK_DIR)/cases/drc_unlisted.log; then \
	    echo "drc_unlisted_case: PASS (the check failed on the bad input)"; \
	else echo "drc_unlisted_case: FAIL (the check failed for another reason)"; exit 1; fi

check-cases: clock-report-case clock-report-sram-case clock-report-lead-case lane-table-case \
             cell-report-case reset-x-case reset-x-version-case slvt-share-case scan-sim-case \
             scan-links-case abstract-check-case fir-product-case drc-windows-case drc-unlisted-case \
             equivalence-case shift-entry-case

# ----------------------------------------------------------------------------
# A stage's layout for the checks
# ----------------------------------------------------------------------------
# The DEF of a stage before the final one, with the flow's estimated
# parasitics at each corner and the power of its repair cells at TT. The
# checks take it by CHECK_DEF, CHECK_SPEF_ss and CHECK_SPEF_ff, and the
# hold report by HOLD_DEF.
STAGE      ?= 3_cts
STAGE_STEM  = $(CHECK_DIR)/stage/$(STAGE)

.PHONY: stage-layout
stage-layout:
	@test -f $(BUILD_DIR)/$(STAGE).odb || { echo "stage_layout: FAIL ($(BUILD_DIR)/$(STAGE).odb is missing)"; exit 1; }
	@mkdir -p $(dir $(STAGE_STEM)) $(LOG_DIR)
	@ODB_IN=$(BUILD_DIR)/$(STAGE).odb STAGE_OUT=$(STAGE_STEM) \
	    $(call layout_session,stage_layout.tcl,stage_layout_$(STAGE))
	@ODB_IN=$(BUILD_DIR)/$(STAGE).odb STAGE_OUT=$(STAGE_STEM) LAYOUT_CORNERS=typical \
	    $(call layout_session,stage_power.tcl,stage_power_$(STAGE))
	@grep -h '^stage_[a-z]*:' $(LOG_DIR)/stage_layout_$(STAGE).log $(LOG_DIR)/stage_power_$(STAGE).log

# ----------------------------------------------------------------------------
# Worst SRAM paths, both corners (a report, with no limit of its own)
# ----------------------------------------------------------------------------
.PHONY: macro-paths
macro-paths:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	    $(call corner_env,$(corner)) $(OPENROAD) -no_init -exit scripts/macro_paths.tcl \
	        > $(CHECK_DIR)/macro_paths_$(corner).log 2>&1 || status=1; \
	    $(call show_log,macro_paths,$(CHECK_DIR)/macro_paths_$(corner).log);) \
	exit $$status

# ----------------------------------------------------------------------------
# Timing model against the flat block, both corners
# ----------------------------------------------------------------------------
# The flat session writes the port figures, the model session times a
# wrapper of the LEF and the functional Liberty model and compares, and the
# verdict covers both corners. The lane tables come from lane-table.
ABSTRACT_DIR         = $(CHECK_DIR)/abstract_check
ABSTRACT_LIBERTY_ss  = $(VIEW_DIR)/$(DESIGN_NAME)_func_ss.lib
ABSTRACT_LIBERTY_ff  = $(VIEW_DIR)/$(DESIGN_NAME)_func_ff.lib
LANE_TABLE_DIR      ?= $(CHECK_DIR)/lane_table

# Planted fault: one clock-to-output arc of the slow model moved by 10 ps
ABSTRACT_CASE_PIN   ?= dac_data[0]
ABSTRACT_CASE_SHIFT ?= 10
ABSTRACT_CASE_DIR    = $(CHECK_DIR)/cases/abstract_check

# $(1) corner, $(2) Liberty model, $(3) folder, $(4) side
abstract_session = $(call corner_env,$(1)) CHECK_OUT=$(3) CHECK_CORNERS="$(1)" \
                   ABSTRACT_SIDE=$(4) ABSTRACT_LIBERTY=$(2) ABSTRACT_LEF=$(VIEW_LEF) \
                   LANE_TABLE=$(LANE_TABLE_DIR)/lane_table_$(1).rst \
                   $(OPENROAD) -no_init -exit scripts/abstract_check.tcl > $(3)/$(4)_$(1).log 2>&1; \
                   $(call show_log,abstract_check,$(3)/$(4)_$(1).log)

# $(1) folder, $(2) corners
abstract_verdict = CHECK_OUT=$(1) CHECK_CORNERS="$(2)" ABSTRACT_SIDE=verdict \
                   tclsh scripts/abstract_check.tcl

.PHONY: abstract-check abstract-check-case

abstract-check:
	@mkdir -p $(ABSTRACT_DIR)
	@rm -f $(ABSTRACT_DIR)/result_*.txt
	@$(foreach corner,$(CHECK_CORNERS), \
	    $(call abstract_session,$(corner),$(ABSTRACT_LIBERTY_$(corner)),$(ABSTRACT_DIR),flat); \
	    $(call abstract_session,$(corner),$(ABSTRACT_LIBERTY_$(corner)),$(ABSTRACT_DIR),model);) \
	$(call abstract_verdict,$(ABSTRACT_DIR),$(CHECK_CORNERS))

abstract-check-case:
	@mkdir -p $(ABSTRACT_CASE_DIR)
	@rm -f $(ABSTRACT_CASE_DIR)/result_*.txt
	@$(PYTHON) tests/cases/liberty_arc_shift.py $(ABSTRACT_LIBERTY_ss) $(ABSTRACT_CASE_DIR)/shifted.lib \
	    '$(ABSTRACT_CASE_PIN)' clk_core $(ABSTRACT_CASE_SHIFT)
	@$(call abstract_session,ss,$(ABSTRACT_CASE_DIR)/shifted.lib,$(ABSTRACT_CASE_DIR),flat); \
	{ $(call abstract_session,ss,$(ABSTRACT_CASE_DIR)/shifted.lib,$(ABSTRACT_CASE_DIR),model); } \
	    | grep -v '^abstract_check: ss [a-z_]*\(\[\*\]\)\? '; \
	$(call abstract_verdict,$(ABSTRACT_CASE_DIR),ss) > $(ABSTRACT_CASE_DIR)/verdict.log 2>&1; result=$$?; \
	cat $(ABSTRACT_CASE_DIR)/verdict.log; \
	$(call case_verdict,abstract_check,$(ABSTRACT_CASE_DIR)/verdict.log,abstract_check: FAIL .ss: $(subst [,.,$(subst ],.,$(ABSTRACT_CASE_PIN)))  *data_max off)

# ----------------------------------------------------------------------------
# Area by unit and kind
# ----------------------------------------------------------------------------
# The synthesized cell area as the floorplan counts it at freeze, flops at
# their scan twin, by unit and by kind of cell. A report, with no limit.
AREA_REPORT = $(SYNTH_DIR)/area.rpt

.PHONY: area-report
area-report: $(NETLIST) scripts/area_report.py
	@$(PYTHON) scripts/area_report.py $(NETLIST) "$(SCAN_SWAP_MAP)" $(AREA_REPORT) $(SC_LEFS) $(MACRO_LEFS)
	@cat $(AREA_REPORT)

# ----------------------------------------------------------------------------
# SLVT share by stage
# ----------------------------------------------------------------------------
# Each stage's cells by kind and threshold voltage, from the synthesized
# netlist to the last database of the layout that exists, one session a
# stage. A report against the plan, with no limit of its own.
SLVT_STAGE_DATABASES = 1_floorplan 2_1_global_place 2_2_spares 2_place 3_cts 4_route final
SLVT_STAGES         ?= $(NETLIST) $(wildcard $(SLVT_STAGE_DATABASES:%=$(BUILD_DIR)/%.odb))
SLVT_CLOCK_PORTS    ?= clk_core clk_cfg
SLVT_PLAN_SHARE     ?= 0.20
SLVT_DIR             = $(CHECK_DIR)/slvt_share

.PHONY: slvt-share
slvt-share:
	@mkdir -p $(SLVT_DIR)
	@status=0; \
	for input in $(SLVT_STAGES); do \
	    log=$(SLVT_DIR)/$$(basename $$input).log; \
	    SLVT_INPUT=$$input SLVT_CLOCK_PORTS="$(SLVT_CLOCK_PORTS)" SLVT_PLAN_SHARE=$(SLVT_PLAN_SHARE) \
	        $(call layout_command,../scripts/slvt_share.tcl) > $$log 2>&1 || status=1; \
	    grep '^slvt_share:' $$log || tail -5 $$log; \
	done; \
	exit $$status

# A plan of 10% against the stages of the layout, whose share after the
# tree is above it
.PHONY: slvt-share-case
slvt-share-case:
	@mkdir -p $(SLVT_DIR)/case
	@SLVT_INPUT=$(BUILD_DIR)/final.odb SLVT_CLOCK_PORTS="$(SLVT_CLOCK_PORTS)" SLVT_PLAN_SHARE=0.10 \
	    $(call layout_command,../scripts/slvt_share.tcl) > $(SLVT_DIR)/case/final.log 2>&1; result=$$?; \
	grep '^slvt_share:' $(SLVT_DIR)/case/final.log; \
	$(call case_verdict,slvt_share,$(SLVT_DIR)/case/final.log,off the plan: share over the plan of 10%)

# ----------------------------------------------------------------------------
# Repair buffers by the pin they end at
# ----------------------------------------------------------------------------
# Hold cells and setup rebuffering cells of a layout, each counted by the
# class of endpoint that its chain ends at, the hold cells at SRAM pins by
# unit and pin, and those at flop D pins by unit and register. Power of the
# final layout comes from the last sign-off run's table of instances, which
# must be of the same layout, and that of a stage from the table that
# make stage-layout writes beside its DEF. A report, with no limit.
HOLD_DEF    ?= $(CHECK_DEF)
HOLD_POWER  ?= $(if $(filter $(FINAL_DEF),$(HOLD_DEF)),build/signoff/$(SIGNOFF_NAME)/power/instances.tsv,$(basename $(HOLD_DEF))_power.tsv)
HOLD_REPORT  = $(CHECK_DIR)/hold_report.rpt

.PHONY: hold-report
hold-report: scripts/hold_report.py
	@test -f $(HOLD_DEF) || { echo "hold_report: FAIL ($(HOLD_DEF) is missing)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@$(if $(wildcard $(HOLD_POWER)),,echo "hold_report: no power table at $(HOLD_POWER), power left out")
	@$(PYTHON) scripts/hold_report.py $(if $(wildcard $(HOLD_POWER)),--power $(HOLD_POWER)) \
	    $(HOLD_DEF) $(HOLD_REPORT) $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Scan links against the chain table
# ----------------------------------------------------------------------------
# Every SI of the routed layout must come from the flop before it in the
# chain table, through buffers and inverter pairs only, and a lane
# register's link from its split buffer.
SCAN_LINK_DIR = $(CHECK_DIR)/scan_links

# Planted faults: one SI moved two flops back, and the link after a lane
# register taken around its split buffer
SCAN_LINK_FAULT_AT ?= 3:40

# $(1) log, $(2) fault
scan_link_session = CHECK_DEF=$(CHECK_DEF) SCAN_LINK_FAULT=$(2) \
                    $(OPENROAD) -no_init -exit scripts/scan_link_check.tcl > $(1) 2>&1

.PHONY: scan-links scan-links-case
scan-links:
	@mkdir -p $(SCAN_LINK_DIR)
	@$(call scan_link_session,$(SCAN_LINK_DIR)/scan_links.log,); result=$$?; \
	grep '^scan_links:' $(SCAN_LINK_DIR)/scan_links.log | tail -5; exit $$result

scan-links-case:
	@mkdir -p $(SCAN_LINK_DIR)
	@$(call scan_link_session,$(SCAN_LINK_DIR)/scan_links_case.log,$(SCAN_LINK_FAULT_AT)); result=$$?; \
	grep '^scan_links:' $(SCAN_LINK_DIR)/scan_links_case.log | head -3; \
	$(call case_verdict,scan_links,$(SCAN_LINK_DIR)/scan_links_case.log,scan_links: FAIL chain .*expected)
	@$(call scan_link_session,$(SCAN_LINK_DIR)/scan_links_lane_case.log,lane); result=$$?; \
	grep '^scan_links:' $(SCAN_LINK_DIR)/scan_links_lane_case.log | head -3; \
	$(call case_verdict,scan_links,$(SCAN_LINK_DIR)/scan_links_lane_case.log,scan_links: FAIL chain .*without its split buffer)
