# ----------------------------------------------------------------------------
# Makefile : dpd_top from RTL to GDS and hand-off views
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := all

include flow/config.mk

SETTINGS_DIR    = $(BUILD_DIR)/settings
LOG_DIR         = $(BUILD_DIR)/logs
REPORT_DIR      = $(BUILD_DIR)/reports
SYNTH_DIR       = $(BUILD_DIR)/synth
NETLIST         = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_RTL_LIST  = $(SYNTH_DIR)/rtl.f
PLACED_DEF      = $(BUILD_DIR)/2_place.def
PLACED_IMAGE    = $(BUILD_DIR)/2_place.png
SCAN_CHAIN_FILE = $(BUILD_DIR)/scan_chains.tsv

FINAL_DEF       = $(BUILD_DIR)/final.def
FINAL_GDS       = $(BUILD_DIR)/final.gds
FINAL_NETLIST   = $(BUILD_DIR)/final.v
FINAL_SPEF_SS   = $(BUILD_DIR)/final_ss.spef
FINAL_SPEF_FF   = $(BUILD_DIR)/final_ff.spef
FINAL_SPEF_FILES = $(FINAL_SPEF_SS) $(FINAL_SPEF_FF)
FINAL_IMAGE     = $(BUILD_DIR)/final.png
VIEW_DIR        = $(BUILD_DIR)/views
SIGNOFF_CONFIG  = signoff/$(LEVEL_NAME).toml

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
json_field = $(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES          := $(if $(wildcard $(DESIGN_JSON)),$(call json_field,files))
SYNTH_INCLUDE_DIRS := $(if $(wildcard $(DESIGN_JSON)),$(call json_field,inc))

include tools/synthesis_layout.mk

.PHONY: ci signoff drc-draws all synth floorplan place cts global_route route eco final gds image views \
        lanes signoff clean FORCE
all: gds image

synth:        $(NETLIST)
floorplan:    $(BUILD_DIR)/1_floorplan.odb
place:        $(BUILD_DIR)/2_place.odb $(PLACED_DEF)
cts:          $(BUILD_DIR)/3_cts.odb
global_route: $(BUILD_DIR)/4_1_global_route.odb
route:        $(BUILD_DIR)/4_route.odb
eco:          $(BUILD_DIR)/5_eco.odb
final:        $(BUILD_DIR)/final.odb
gds:          $(FINAL_GDS)
image:        $(FINAL_IMAGE)

# ----------------------------------------------------------------------------
# RTL file list
# ----------------------------------------------------------------------------
$(SYNTH_RTL_LIST): FORCE
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------
# Each stage reads its settings from the environment and depends on a file of
# their values, which is rewritten only when a value changes.
COMMON_SETTINGS       = DESIGN_NAME PLATFORM_DIR LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEFS \
                        MACRO_LEFS DONT_USE_CELLS LAYOUT_DONT_USE_CELLS SLVT_REPAIR_DONT_USE SLVT_REPAIR_ARGS HOLD_CELLS SDC_FILE SDC_DIR SIGNAL_LAYERS \
                        CLOCK_LAYERS CLOCK_WIRE_LAYER OPEN_SCAN_ENABLE
SYNTH_SETTINGS        = DESIGN_NAME SYNTH_LIB_FILES SYNTH_DONT_USE_CELLS SYNTH_KEEP_CELLS \
                        SYNTH_FLOP_PATTERN SYNTH_EFFORT SYNTH_PARAMETERS SYNTH_INCLUDE_DIRS \
                        SYNTH_RESET_PORTS SYNTH_UNTIMED_OUTPUTS SLVT_MAX_SHARE SDC_DIR \
                        SYNTH_TIGHT_REGISTERS SYNTH_TIGHT_DELAY
OUTLINE_SETTINGS      = CORE_UTILIZATION CORE_ASPECT FLOOR_CELL_AREA CORE_HEIGHT CORE_GRID_Y \
                        CORE_MARGIN_Y PLACE_SITE TRACKS_TCL MACRO_MASTER MACRO_CAPTURE \
                        MACRO_COEF_BANK MACRO_CHANNEL MACRO_GAP MACRO_HALO_X \
                        MACRO_HALO_Y PIN_LAYER_H PIN_LAYER_V PIN_PITCH_WEST PIN_PITCH_EAST \
                        PIN_LANE_GAP PIN_PITCH_NORTH PIN_PITCH_SOUTH TAP_CELL TAP_DISTANCE \
                        SCAN_SWAP_MAP
PDN_SETTINGS          = $(filter PDN_%,$(.VARIABLES)) MACRO_MASTER
SCAN_SWAP_SETTINGS    = SCAN_SWAP_MAP SCAN_ENABLE_PORT
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY PLACE_AIM_COUPLING MACRO_MASTER MACRO_CAPTURE MACRO_HALO_X MACRO_HALO_Y
SPARE_SETTINGS        = $(filter SPARE_%,$(.VARIABLES)) MACRO_HALO_Y SCAN_ENABLE_PORT
DETAIL_PLACE_SETTINGS = REPAIR_DESIGN_ARGS PLACE_REPORT_HOOK IR_SUPPLY_VOLTAGE PLACE_AIM_COUPLING
CTS_SETTINGS          = CTS_MAX_SKEW PLACE_AIM_COUPLING $(filter CLOCK_%,$(.VARIABLES)) \
                        $(filter LANE_%,$(.VARIABLES)) TAP_CELL MACRO_MASTER
SCAN_STITCH_SETTINGS  = $(filter SCAN_%,$(.VARIABLES)) LANE_REGISTER LANE_SPLIT_BUFFER
REPAIR_SETTINGS       = SETUP_MARGIN HOLD_MARGIN ROUTE_AIM_COUPLING
GLOBAL_ROUTE_SETTINGS = $(REPAIR_SETTINGS) ROUTE_LAYER_ADJUSTMENT ROUTE_SETUP_LIMIT
ROUTE_SETTINGS        = FILL_CELLS $(filter DECAP_%,$(.VARIABLES)) MACRO_MASTER
ECO_SETTINGS          = $(REPAIR_SETTINGS) ECO_SETUP_MARGIN FILL_CELLS
FINAL_SETTINGS        = FINAL_DEF FINAL_NETLIST FINAL_SPEF_FILES NETLIST_LEFT_OUT MACRO_MASTER

define settings_file
$(SETTINGS_DIR)/$(1).txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(sort $(2)),"$(name)=$($(name))") > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call settings_file,common,$(COMMON_SETTINGS)))
$(eval $(call settings_file,synth,$(SYNTH_SETTINGS)))
$(eval $(call settings_file,1_1_outline,$(OUTLINE_SETTINGS)))
$(eval $(call settings_file,1_2_pdn,$(PDN_SETTINGS)))
$(eval $(call settings_file,1_floorplan,$(SCAN_SWAP_SETTINGS)))
$(eval $(call settings_file,2_1_global_place,$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call settings_file,2_2_spares,$(SPARE_SETTINGS)))
$(eval $(call settings_file,2_place,$(DETAIL_PLACE_SETTINGS)))
$(eval $(call settings_file,3_1_cts,$(CTS_SETTINGS)))
$(eval $(call settings_file,3_2_scan_stitch,$(SCAN_STITCH_SETTINGS)))
$(eval $(call settings_file,3_cts,$(REPAIR_SETTINGS)))
$(eval $(call settings_file,4_1_global_route,$(GLOBAL_ROUTE_SETTINGS)))
$(eval $(call settings_file,4_route,$(ROUTE_SETTINGS)))
$(eval $(call settings_file,5_eco,$(ECO_SETTINGS)))
$(eval $(call settings_file,final,$(FINAL_SETTINGS)))

export $(sort $(COMMON_SETTINGS) $(SYNTH_SETTINGS) $(OUTLINE_SETTINGS) $(PDN_SETTINGS) \
              $(SCAN_SWAP_SETTINGS) $(GLOBAL_PLACE_SETTINGS) $(SCAN_STITCH_SETTINGS) $(SPARE_SETTINGS) \
              $(DETAIL_PLACE_SETTINGS) $(CTS_SETTINGS) $(GLOBAL_ROUTE_SETTINGS) \
              $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(FINAL_SETTINGS))
export TYPICAL_LIB_FILES
export THREADS FLOW_DIR SYNTH_DIR SYNTH_RTL_LIST NETLIST REPORT_DIR PLACED_DEF SCAN_CHAIN_FILE

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
$(eval $(call layout_step,1_1_outline,floorplan.tcl,,$(NETLIST)))
$(eval $(call layout_step,1_2_pdn,pdn.tcl,$(BUILD_DIR)/1_1_outline.odb))
$(eval $(call layout_step,1_floorplan,scan_swap.tcl,$(BUILD_DIR)/1_2_pdn.odb))
$(eval $(call layout_step,2_1_global_place,global_place.tcl,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call layout_step,2_2_spares,spares.tcl,$(BUILD_DIR)/2_1_global_place.odb))
$(eval $(call layout_step,2_place,detail_place.tcl,$(BUILD_DIR)/2_2_spares.odb,$(PLACE_REPORT_HOOK)))

$(PLACED_DEF): $(BUILD_DIR)/2_place.odb
	@test -f $@ && touch $@

# ----------------------------------------------------------------------------
# Clock trees and scan chains
# ----------------------------------------------------------------------------
# The chains are stitched once the tree is built, so that neighbours on a
# chain share a leaf, and before timing repair, so that hold repair sees
# the links. The stitch writes the chain table.
$(eval $(call layout_step,3_1_cts,cts.tcl,$(BUILD_DIR)/2_place.odb,$(FLOW_DIR)/report.tcl))
$(eval $(call layout_step,3_2_scan_stitch,scan_stitch.tcl,$(BUILD_DIR)/3_1_cts.odb))
$(eval $(call layout_step,3_cts,cts_repair.tcl,$(BUILD_DIR)/3_2_scan_stitch.odb,$(FLOW_DIR)/report.tcl))

$(SCAN_CHAIN_FILE): $(BUILD_DIR)/3_2_scan_stitch.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(eval $(call layout_step,4_1_global_route,global_route.tcl,$(BUILD_DIR)/3_cts.odb,$(FLOW_DIR)/report.tcl))
$(eval $(call layout_step,4_route,route.tcl,$(BUILD_DIR)/4_1_global_route.odb,\
    $(FLOW_DIR)/report.tcl $(FLOW_DIR)/decap.tcl $(DECAP_TABLE)))

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO runs on the routed layout only where it still misses setup or hold
# at a corner, or a slew or load limit. Else the routed database goes on as
# it is. The lane ports are left out here, because a session of two corners
# mixes them in the lane clocks.
route_misses = awk '($$1 ~ /^(setup|hold)_wns_/ && $$2 < 0) || \
    ($$1 ~ /^max_(slew|capacitance|fanout)_violations$$/ && $$2 > 0) { found = 1 } \
    END { exit !found }' $(REPORT_DIR)/4_route.rpt

$(eval $(call layout_step,5_eco,eco.tcl,$(BUILD_DIR)/4_route.odb,$(FLOW_DIR)/report.tcl,route_misses))

# ----------------------------------------------------------------------------
# Final layout, GDS and picture
# ----------------------------------------------------------------------------
NETLIST_LEFT_OUT = FILLER* TAPCELL* DECAP*

FINAL_INPUT = $(BUILD_DIR)/5_eco.odb

$(eval $(call layout_step,final,final.tcl,$(FINAL_INPUT),$(FLOW_DIR)/report.tcl))

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF_FILES): $(BUILD_DIR)/final.odb
	@test -f $@ && touch $@

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds.py
	@mkdir -p $(LOG_DIR)
	@GDS_DEF=$(FINAL_DEF) GDS_OUT=$@.partial KLAYOUT_TECH=$(KLAYOUT_TECH) \
	    CELL_GDS_FILES="$(CELL_GDS_FILES)" \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py > $(LOG_DIR)/gds.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/gds.log; exit 1; }
	@mv $@.partial $@
	@grep '^gds:' $(LOG_DIR)/gds.log

$(PLACED_IMAGE): $(PLACED_DEF) $(FLOW_DIR)/image.py
	@mkdir -p $(LOG_DIR)
	@IMAGE_DEF=$(PLACED_DEF) IMAGE_OUT=$@ IMAGE_WIDTH=900 \
	    $(PYTHON_EXE) $(FLOW_DIR)/image.py > $(LOG_DIR)/image.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/image.log; exit 1; }
	@echo "image: $@"

$(FINAL_IMAGE): $(FINAL_DEF) $(FLOW_DIR)/image.py
	@mkdir -p $(LOG_DIR)
	@IMAGE_DEF=$(FINAL_DEF) IMAGE_OUT=$@ IMAGE_WIDTH=800 IMAGE_ROUTES=1 \
	    $(PYTHON_EXE) $(FLOW_DIR)/image.py > $(LOG_DIR)/final_image.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/final_image.log; exit 1; }
	@echo "image: $@"

# ----------------------------------------------------------------------------
# Lane window
# ----------------------------------------------------------------------------
# The lane clocks are judged one corner a session. LANE_STAGE names the
# database, LANE_PARASITICS placement, global_routing, extracted or a SPEF
# file.
LANE_STAGE      ?= final
LANE_PARASITICS ?= $(FINAL_SPEF_SS)

lanes: $(BUILD_DIR)/$(LANE_STAGE).odb
	@for corner in slow fast; do \
	    LAYOUT_CORNERS=$$corner ODB_IN=$< LANE_PARASITICS=$(LANE_PARASITICS) \
	    LANE_REPORT=$(REPORT_DIR)/$(LANE_STAGE).lanes_$$corner.rpt \
	    $(call layout_session,lane_check.tcl,$(LANE_STAGE).lanes_$$corner) \
	    && grep '^lanes:' $(LOG_DIR)/$(LANE_STAGE).lanes_$$corner.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each Liberty model and SDC is written in a session of one mode at one
# corner, from a copy of the mode's constraints without the driving cells,
# which the model writer would count into every arc. The SDC view gets them
# back. The kit has one set of extraction rules, so the typical views take
# the slow file, which holds the same extraction as the fast one.
VIEW_MODES         = func shift
VIEW_CORNERS       = ss tt ff
VIEW_SOURCE_func   = $(SDC_FILE)
VIEW_SOURCE_shift  = constraints/$(DESIGN_NAME)_shift.sdc
VIEW_SOURCE_DIR    = $(BUILD_DIR)/view_constraints
VIEW_ROLE_ss       = slow
VIEW_ROLE_tt       = typical
VIEW_ROLE_ff       = fast
VIEW_SPEF_ss       = $(FINAL_SPEF_SS)
VIEW_SPEF_tt       = $(FINAL_SPEF_SS)
VIEW_SPEF_ff       = $(FINAL_SPEF_FF)

VIEW_NAMES         = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_LIBERTY_FILES = $(VIEW_NAMES:%=$(VIEW_DIR)/$(DESIGN_NAME)_%.lib)
VIEW_SDC_FILES     = $(VIEW_NAMES:%=$(VIEW_DIR)/$(DESIGN_NAME)_%.sdc)
VIEW_LEF           = $(VIEW_DIR)/$(DESIGN_NAME).lef
VIEW_COPIES        = $(VIEW_DIR)/$(DESIGN_NAME).gds $(VIEW_DIR)/$(DESIGN_NAME).v \
                     $(VIEW_DIR)/$(DESIGN_NAME)_ss.spef $(VIEW_DIR)/$(DESIGN_NAME)_ff.spef

views: $(VIEW_DIR)/stamp

# $(1) mode
define view_sources
$(VIEW_SOURCE_DIR)/$(1).sdc: $(VIEW_SOURCE_$(1))
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(VIEW_SOURCE_DIR)/$(1)_drivers.sdc: $(VIEW_SOURCE_$(1))
	@mkdir -p $$(@D)
	@grep '^[[:space:]]*set_driving_cell' $$< > $$@ || true
endef

# $(1) mode, $(2) corner. The session of the functional mode at SS also
# writes the abstract, which is the same at every corner.
define view_session
$(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(BUILD_DIR)/final.odb $(VIEW_SPEF_$(2)) \
        $(FLOW_DIR)/views.tcl $(VIEW_SOURCE_DIR)/$(1).sdc $(VIEW_SOURCE_DIR)/$(1)_drivers.sdc
	@mkdir -p $(VIEW_DIR) $(LOG_DIR)
	@LAYOUT_CORNERS=$(VIEW_ROLE_$(2)) ODB_IN=$(BUILD_DIR)/final.odb \
	    SDC_FILE=$(VIEW_SOURCE_DIR)/$(1).sdc OPEN_SCAN_ENABLE=0 VIEW_MODE=$(1) \
	    VIEW_SPEF=$(VIEW_SPEF_$(2)) VIEW_LIBRARY=$(DESIGN_NAME)_$(1)_$(2) \
	    VIEW_LIBERTY=$$@.partial VIEW_SDC=$(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc \
	    VIEW_LEF=$(if $(filter func_ss,$(1)_$(2)),$(VIEW_LEF)) \
	    $(call layout_session,views.tcl,views_$(1)_$(2))
	@{ echo; echo "# Drivers"; cat $(VIEW_SOURCE_DIR)/$(1)_drivers.sdc; } \
	    >> $(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc
	@mv $$@.partial $$@
	@echo "views: $$@, $(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc"

$(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(VIEW_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib
	@test -f $$@
endef

$(foreach mode,$(VIEW_MODES),$(eval $(call view_sources,$(mode))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    $(eval $(call view_session,$(mode),$(corner)))))

$(VIEW_LEF): $(VIEW_DIR)/$(DESIGN_NAME)_func_ss.lib
	@test -f $@

$(VIEW_DIR)/stamp: $(VIEW_LIBERTY_FILES) $(VIEW_SDC_FILES) $(VIEW_LEF) $(FINAL_GDS) \
                   $(FINAL_NETLIST) $(FINAL_SPEF_FILES)
	@cp $(FINAL_GDS) $(VIEW_DIR)/$(DESIGN_NAME).gds
	@cp $(FINAL_NETLIST) $(VIEW_DIR)/$(DESIGN_NAME).v
	@cp $(FINAL_SPEF_SS) $(VIEW_DIR)/$(DESIGN_NAME)_ss.spef
	@cp $(FINAL_SPEF_FF) $(VIEW_DIR)/$(DESIGN_NAME)_ff.spef
	@echo "views: $(VIEW_COPIES) $(VIEW_LEF)"
	@touch $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Everything is built again from synthesis, then judged whole, and the
# project's own checks run on the same layout. A failing check does not stop
# the others; the target fails at the end.
OWN_CHECKS = clock-report macro-paths lane-table cell-report slvt-share hold-report reset-x scan-sim \
             scan-links equivalence abstract-check capture-early-load-case shift-entry fir-ties low-cuts

SIGNOFF_BUILD = views image

signoff:
	rm -rf $(BUILD_DIR)/stamps $(VIEW_DIR)
	$(MAKE) $(SIGNOFF_BUILD)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check SCAN_DEF=$(BUILD_DIR)/final.def || status=1; \
	done; \
	exit $$status

# Further DRC draws
# Each draw judges another fifth of the die's windows on the GDS of the last
# whole run, and the map shows the windows that the run and the draws judged.
# Every window that holds the block's own wiring must be judged, or be listed
# with its reason in DRC_UNJUDGED. The map's planted faults follow it.
DRC_SEEDS    ?= 1 2 3 4 5 6 7 8
SIGNOFF_NAME  = $(basename $(notdir $(SIGNOFF_CONFIG)))
DRC_OUT       = build/signoff/$(subst $(DESIGN_NAME),drc,$(SIGNOFF_NAME))_seed
DRC_DRAWS     = build/signoff/$(SIGNOFF_NAME)/drc $(DRC_SEEDS:%=$(DRC_OUT)%/drc)
DRC_LOGS      = $(DRC_SEEDS:%=$(DRC_OUT)%.log)
DRC_WIRED     = $(BUILD_DIR)/wired_windows.txt
DRC_UNJUDGED ?= signoff/drc_unjudged/$(SIGNOFF_NAME).txt
DRC_CORES    ?= 2

# A draw judges the layout by content: it depends on the checksums of the
# final DEF and GDS, which are written again only when they change, and it
# never starts a layout step. Run the draws side by side with make -j.
DRC_LAYOUT = $(BUILD_DIR)/drc_layout.md5

$(DRC_LAYOUT): FORCE
	@test -f $(FINAL_DEF) && test -f $(FINAL_GDS) \
	    || { echo "drc: FAIL (no final DEF and GDS in $(BUILD_DIR))"; exit 1; }
	@md5sum $(FINAL_DEF) $(FINAL_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(DRC_WIRED): $(DRC_LAYOUT) scripts/wired_windows.py
	@$(PYTHON_EXE) scripts/wired_windows.py $(FINAL_DEF) $@ $(TECH_LEF) $(MACRO_LEFS)

$(DRC_OUT)%.log: $(DRC_LAYOUT)
	@signoff run $(SIGNOFF_CONFIG) --only drc --seed $* --out $(DRC_OUT)$* -j $(DRC_CORES) \
	    > $@.partial 2>&1; status=$$?; \
	    echo "seed $*: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $@.partial)"; \
	    if [ $$status -eq 0 ]; then mv $@.partial $@; else mv $@.partial $@.failed; exit 1; fi

# The reason list is written again from the map of the draws, for the
# windows that none of them took.
.PHONY: drc-unjudged-list
drc-unjudged-list: $(DRC_LOGS) $(DRC_WIRED)
	@$(PYTHON_EXE) scripts/drc_windows.py --jobs 4 --wired $(DRC_WIRED) $(DRC_DRAWS) \
	    > $(BUILD_DIR)/drc_map.log 2>&1 || true
	@mkdir -p $(dir $(DRC_UNJUDGED))
	@python3 scripts/drc_unjudged_list.py $(BUILD_DIR)/drc_map.log $(FINAL_DEF) $(MACRO_LEFS) \
	    "$(DRC_SEEDS)" $(DRC_UNJUDGED)

.PHONY: drc-draws
drc-draws: $(DRC_LOGS) $(DRC_WIRED) drc-windows-case drc-unlisted-case
	@$(PYTHON_EXE) scripts/drc_windows.py --jobs 4 --wired $(DRC_WIRED) --unjudged $(DRC_UNJUDGED) $(DRC_DRAWS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The testbench with its mutants and coverage, the capture read's early
# load that the testbench must fail on, the FIR product test and the FIR's
# rounding ties at every tap count, the shift entry test of the read check,
# the bound on the units' low cuts, each with its planted fault, the flow at
# full size to the routed layout, sign-off's early check on the placement,
# the layout items on the routed layout, equivalence of the routed netlist,
# and the floorplan, scan and flow gates. The chains are stitched after the
# clock tree, so their checks read the routed layout.
# Items that signoff/pending lists leave a run open but not failed.
CI_CHECKS     = lock,design,bench,mutants,coverage
CI_LAYOUT     = placement,macros,grid,routing
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	$(MAKE) capture-early-load-case fir-product fir-product-case fir-ties fir-ties-case \
	    shift-entry shift-entry-case low-cuts low-cuts-case
	$(MAKE) final image
	python3 scripts/flow_gate.py $(REPORT_DIR)/final.rpt signoff/pending
	bash tests/cases/flow_gate_faults.sh $(REPORT_DIR)/final.rpt
	python3 scripts/check_floorplan.py $(PLACED_DEF) --chains $(FINAL_DEF)
	python3 tests/cases/floorplan_faults.py $(PLACED_DEF) --chains $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT) -j $(SIGNOFF_CORES) --out build/signoff/ci_layout
	$(MAKE) equivalence cell-report reset-x scan-sim scan-links scan-links-case

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
include scripts/checks.mk
include tools/simulation.mk
include tools/equivalence.mk
include flow/place_judge.mk
include scripts/power.mk
include proofs/retiming.mk
include proofs/low_cuts.mk
include tools/compare.mk
include tools/retiming_equivalence.mk
include tools/history.mk
include tests/mutants.mk
include proofs/mutant_proofs.mk
include tools/mutant_equivalence.mk
