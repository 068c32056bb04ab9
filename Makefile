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
SIGNOFF_CONFIG  = signoff/$(DESIGN_NAME).toml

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
                        MACRO_LEFS DONT_USE_CELLS LAYOUT_DONT_USE_CELLS HOLD_CELLS SDC_FILE SDC_DIR SIGNAL_LAYERS \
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
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY
SPARE_SETTINGS        = $(filter SPARE_%,$(.VARIABLES)) MACRO_HALO_Y SCAN_ENABLE_PORT
DETAIL_PLACE_SETTINGS = REPAIR_DESIGN_ARGS PLACE_REPORT_HOOK IR_SUPPLY_VOLTAGE
CTS_SETTINGS          = CTS_MAX_SKEW $(filter CLOCK_%,$(.VARIABLES)) \
                        $(filter LANE_%,$(.VARIABLES)) TAP_CELL MACRO_MASTER
SCAN_STITCH_SETTINGS  = $(filter SCAN_%,$(.VARIABLES)) LANE_REGISTER LANE_SPLIT_BUFFER
REPAIR_SETTINGS       = SETUP_MARGIN HOLD_MARGIN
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

# A build of the metal-only change takes the chain table of its release.
ifneq ($(ECO_METAL),1)
$(SCAN_CHAIN_FILE): $(BUILD_DIR)/3_2_scan_stitch.odb
	@test -f $@
endif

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

# A build of the metal-only change takes its final layout from the change's
# own steps, at the end of this file.
FINAL_INPUT = $(if $(filter 1,$(ECO_METAL)),$(BUILD_DIR)/5_metal.odb,$(BUILD_DIR)/5_eco.odb)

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
OWN_CHECKS = clock-report macro-paths lane-table cell-report reset-x scan-sim scan-links equivalence \
             abstract-check

SIGNOFF_BUILD = views image $(if $(filter 1,$(ECO_METAL)),synth)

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
# Every window of release 2.0 holds such wiring. Seeds 1 to 6 are those of
# the release run, and the other eight take the most windows that they left,
# chosen from the windows of the seeds probed in run R27.
DRC_SEEDS    ?= 1 2 3 4 5 6 19 24 25 44 45 46 52 84
SIGNOFF_NAME  = $(basename $(notdir $(SIGNOFF_CONFIG)))
DRC_OUT       = build/signoff/$(subst $(DESIGN_NAME),drc,$(SIGNOFF_NAME))_seed
DRC_DRAWS     = build/signoff/$(SIGNOFF_NAME)/drc $(DRC_SEEDS:%=$(DRC_OUT)%/drc)
DRC_WIRED     = $(BUILD_DIR)/wired_windows.txt
DRC_UNJUDGED ?= signoff/drc_unjudged/$(SIGNOFF_NAME).txt

# The draws of DRC_RUN (all of DRC_SEEDS unless given) run DRC_JOBS at a
# time, DRC_CORES each. The map takes the folders of every seed of DRC_SEEDS.
# Note that make -n runs this recipe, draws and all, since it calls make.
DRC_RUN   ?= $(DRC_SEEDS)
DRC_JOBS  ?= 4
DRC_CORES ?= 2

# The wired windows are written again on each call, with no dependency on
# the DEF, so that a map never starts a layout step.
.PHONY: drc-wired
drc-wired:
	@$(PYTHON_EXE) scripts/wired_windows.py $(FINAL_DEF) $(DRC_WIRED) $(TECH_LEF) $(MACRO_LEFS)

drc-draws:
	@status=0; \
	$(MAKE) --no-print-directory drc-wired || status=1; \
	printf '%s\n' $(DRC_RUN) | xargs -r -P $(DRC_JOBS) -I SEED sh -c \
	    'signoff run $(SIGNOFF_CONFIG) --only drc --seed SEED --out $(DRC_OUT)SEED \
	        -j $(DRC_CORES) > $(DRC_OUT)SEED.log 2>&1' || status=1; \
	for seed in $(DRC_SEEDS); do \
	    echo "seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(DRC_OUT)$$seed.log)"; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --jobs $(DRC_JOBS) $(DRC_CHANGED) --wired $(DRC_WIRED) \
	    --unjudged $(DRC_UNJUDGED) $(DRC_DRAWS) || status=1; \
	$(MAKE) --no-print-directory drc-windows-case drc-unlisted-case DRC_WIRED_DONE=1 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The testbench and its mutants, the release 2.1 patch with its testbench and
# mutants, the FIR product test and its planted fault, the flow at full size
# to the routed layout and the release 2.1 change on it with its scan checks, the constraints on the placed
# layout, equivalence of the routed netlist, and the floorplan, scan and flow
# gates. The chains are stitched after the clock tree, so their checks read
# the routed layout. Items that signoff/pending lists leave a run open but
# not failed.
CI_CHECKS     = lock,design,bench,mutants,coverage
CI_ECO_CHECKS = lock,design,bench,mutants
CI_LAYOUT     = placement,macros,grid,routing
SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	$(MAKE) eco-source
	signoff run signoff/$(ECO_NAME).toml --only $(CI_ECO_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_eco_function
	$(MAKE) fir-product fir-product-case
	$(MAKE) final image
	python3 scripts/flow_gate.py $(REPORT_DIR)/final.rpt signoff/pending
	bash tests/cases/flow_gate_faults.sh $(REPORT_DIR)/final.rpt
	python3 scripts/check_floorplan.py $(PLACED_DEF) --chains $(FINAL_DEF)
	python3 tests/cases/floorplan_faults.py $(PLACED_DEF) --chains $(FINAL_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_LAYOUT) -j $(SIGNOFF_CORES) --out build/signoff/ci_layout
	$(MAKE) equivalence cell-report reset-x scan-sim scan-links scan-links-case
	$(ECO_MAKE) synth final
	$(ECO_MAKE) scan-sim scan-links

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
include scripts/checks.mk
include tools/simulation.mk
include tools/equivalence.mk
include tools/mutant_equivalence.mk

# Release 2.1: clip flags as a metal-only ECO on the release 2.0 layout
# ----------------------------------------------------------------------------
# The patch of eco/ is applied to a copy of the RTL, model and bench. Files
# whose content is unchanged keep their dates, so that a new checkout does
# not start synthesis again.
ECO_NAME        = $(DESIGN_NAME)_eco
ECO_BUILD_DIR   = build/$(ECO_NAME)
ECO_SOURCE_DIR  = $(ECO_BUILD_DIR)/src
ECO_PATCH       = eco/release-2.1.patch
ECO_DESIGN_JSON = eco/design.json

.PHONY: eco-source
eco-source:
	@rm -rf $(ECO_SOURCE_DIR).new && mkdir -p $(ECO_SOURCE_DIR).new $(ECO_SOURCE_DIR)
	@cp -r rtl model tb $(ECO_SOURCE_DIR).new/
	@cd $(ECO_SOURCE_DIR).new && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) \
	    || { echo "eco: FAIL ($(ECO_PATCH) does not apply)"; exit 1; }
	@rsync -rc --delete $(ECO_SOURCE_DIR).new/ $(ECO_SOURCE_DIR)/
	@rm -rf $(ECO_SOURCE_DIR).new
	@echo "eco: $(ECO_SOURCE_DIR) from $(ECO_PATCH)"

# The change's build folder holds the synthesis of the patched RTL, the
# reference for equivalence, and the layout steps below, which start from
# the routed release 2.0 database and touch only metal.
RELEASE_BUILD_DIR   = build/$(DESIGN_NAME)
ECO_SPARE_MAP       = eco/spare_map.tsv
ECO_SPARE_REGISTERS = eco/spare_registers.tsv
ECO_ROUTE_LAYERS    = M2-M4
ECO_SETTINGS_NAMES  = ECO_SPARE_MAP ECO_ROUTE_LAYERS

export ECO_SPARE_MAP ECO_ROUTE_LAYERS

ifeq ($(ECO_METAL),1)
$(eval $(call settings_file,5_metal,$(ECO_SETTINGS_NAMES)))

# ID reads version 3 in the reset simulation
RESET_X_ARGS  = +id_version=3

# The DRC draws of the change must judge every window that holds a wire
# that the change added or removed.
DRC_CHANGED_FILE = $(BUILD_DIR)/changed_points.txt
DRC_CHANGED      = --changed $(DRC_CHANGED_FILE)

drc-draws: $(DRC_CHANGED_FILE)

# With the whole run's own draw, seeds 1, 5, 17 and 23 take every window
# that holds a changed wire of the change: 28 windows, of which the run's own
# draw takes 9. They were chosen from the windows of seeds 1 to 32. The other
# eight take the most of the windows over the SRAMs that they left, chosen
# from the windows of the seeds probed in run R27.
DRC_SEEDS = 1 5 17 23 2 4 19 25 28 30 46 83

$(DRC_CHANGED_FILE): $(RELEASE_BUILD_DIR)/final.def $(BUILD_DIR)/final.def scripts/eco_windows.py
	@cd scripts && $(PYTHON_EXE) eco_windows.py $(CURDIR)/$(RELEASE_BUILD_DIR)/final.def \
	    $(CURDIR)/$(BUILD_DIR)/final.def $(CURDIR)/$(BUILD_DIR)/5_1_changed_nets.txt $(CURDIR)/$@

# The change's own checks add the masks and the two planted faults of the
# scan links: a link moved in the edit, and the clip term in a link. The
# patched bench must fail on release 2.0's RTL and on each planted mutant.
OWN_CHECKS   += eco-paths eco-masks eco-scan-case eco-spare-case eco-bench-case eco-mutant-cases

# The chains are those of release 2.0: the taken spare flops keep their
# places in them.
$(SCAN_CHAIN_FILE): $(RELEASE_BUILD_DIR)/scan_chains.tsv
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# Spares connected and loads moved, on the release database
$(BUILD_DIR)/5_1_patch.def: $(RELEASE_BUILD_DIR)/final.odb $(ECO_SPARE_MAP) $(SCAN_CHAIN_FILE) \
        $(FLOW_DIR)/eco_spares.tcl $(FLOW_DIR)/scan_links.tcl $(FLOW_DIR)/setup.tcl \
        $(SETTINGS_DIR)/common.txt $(SETTINGS_DIR)/5_metal.txt
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: 5_1_patch with $(THREADS) threads, log $(LOG_DIR)/5_1_patch.log"
	@ODB_IN=$< ECO_REPORT=$(REPORT_DIR)/5_1_patch.rpt ECO_PATCH_DEF=$@.partial \
	    ECO_CHANGED_NETS=$(BUILD_DIR)/5_1_changed_nets.txt \
	    $(call layout_session,eco_spares.tcl,5_1_patch)
	@grep -E '^(eco|scan_links):' $(LOG_DIR)/5_1_patch.log | grep -v ' to eco_' 
	@mv $@.partial $@

# Changed nets routed in a scratch session that holds every other net
$(BUILD_DIR)/5_2_scratch.def: $(BUILD_DIR)/5_1_patch.def $(FLOW_DIR)/eco_route.tcl \
        $(SETTINGS_DIR)/common.txt $(SETTINGS_DIR)/5_metal.txt
	@echo "layout: 5_2_scratch with $(THREADS) threads, log $(LOG_DIR)/5_2_scratch.log"
	@ECO_PATCH_DEF=$< ECO_CHANGED_NETS=$(BUILD_DIR)/5_1_changed_nets.txt ECO_SCRATCH_DEF=$@.partial \
	    ECO_DRC_REPORT=$(REPORT_DIR)/5_2_scratch.drc.rpt \
	    /usr/bin/time -f "$(TIME_FORMAT)" -o $(LOG_DIR)/5_2_scratch.time \
	    $(call layout_session,eco_route.tcl,5_2_scratch)
	@grep -E '^eco:' $(LOG_DIR)/5_2_scratch.log; cat $(LOG_DIR)/5_2_scratch.time
	@mv $@.partial $@

# Their wiring spliced into the patched layout
$(BUILD_DIR)/5_3_metal.def: $(BUILD_DIR)/5_1_patch.def $(BUILD_DIR)/5_2_scratch.def $(FLOW_DIR)/eco_splice.py
	@python3 $(FLOW_DIR)/eco_splice.py $(BUILD_DIR)/5_1_patch.def $(BUILD_DIR)/5_2_scratch.def \
	    $(BUILD_DIR)/5_1_changed_nets.txt $@.partial
	@mv $@.partial $@

$(BUILD_DIR)/5_metal.odb: $(BUILD_DIR)/5_3_metal.def $(FLOW_DIR)/eco_load.tcl
	@echo "layout: 5_metal, log $(LOG_DIR)/5_metal.log"
	@ECO_METAL_DEF=$< ODB_OUT=$@.partial $(call layout_session,eco_load.tcl,5_metal)
	@mv $@.partial $@
endif

# The change's build, sign-off and checks run this Makefile again on the
# change's build folder, design file and configuration.
ECO_MAKE = $(MAKE) --no-print-directory ECO_METAL=1 BUILD_DIR=$(ECO_BUILD_DIR) \
           DESIGN_JSON=$(ECO_DESIGN_JSON) CHECK_DIR=build/checks_eco \
           SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml

.PHONY: eco eco-views signoff-eco eco-checks eco-drc-draws eco-masks eco-images

eco: final
	@$(MAKE) --no-print-directory eco-source
	@$(ECO_MAKE) synth gds image

eco-views: eco
	@$(ECO_MAKE) views

# Release 2.0 from synthesis, the change on its routed layout, and the
# change's whole sign-off with the project's own checks on the ECO layout.
signoff-eco:
	rm -rf $(BUILD_DIR)/stamps $(ECO_BUILD_DIR)/5_* $(ECO_BUILD_DIR)/final*
	$(MAKE) final
	$(MAKE) eco-source
	$(ECO_MAKE) signoff

eco-checks:
	@$(ECO_MAKE) $(ECO_CHECK)

eco-drc-draws:
	@$(ECO_MAKE) drc-draws

# The layers that the change touches: the frozen-layout check with every
# metal and via layer named. Each layer that fails is a mask of the change.
ECO_MASK_LAYERS = "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", \
                  "M6", "V6", "M7", "V7", "M8", "V8", "M9"

eco-masks:
	@mkdir -p $(ECO_BUILD_DIR)
	@sed 's/^layers = .*/layers = [$(ECO_MASK_LAYERS)]/; s/^name = .*//' signoff/$(ECO_NAME).toml \
	    > $(ECO_BUILD_DIR)/masks.toml
	@signoff run $(ECO_BUILD_DIR)/masks.toml --only frozen -j 2 --out build/signoff/eco_masks \
	    > $(ECO_BUILD_DIR)/masks.log 2>&1; \
	grep -oE '(fail|pass) +layer/[A-Z0-9]+(: [0-9]+ changes)?' $(ECO_BUILD_DIR)/masks.log; \
	grep -q 'layer/' $(ECO_BUILD_DIR)/masks.log || { tail -5 $(ECO_BUILD_DIR)/masks.log; exit 1; }

# Setup and hold through every new net of the change, at SS and FF
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	    $(call corner_env,$(corner)) ECO_SPARE_MAP=$(ECO_SPARE_MAP) \
	        $(OPENROAD) -no_init -exit scripts/eco_paths.tcl \
	        > $(CHECK_DIR)/eco_paths_$(corner).log 2>&1 || status=1; \
	    grep -E '^eco_paths: (corner|PASS|FAIL)' $(CHECK_DIR)/eco_paths_$(corner).log \
	        || tail -20 $(CHECK_DIR)/eco_paths_$(corner).log;) \
	exit $$status

# The changed nets over the whole die, and close views of the two ends of
# the change: the clip terms beside the output rounding, and the flags and
# read bits beside the capture control and the read data registers
ECO_IMAGE_REGIONS      = die round flags
ECO_IMAGE_WINDOW_die   = 0 0 213.84 142.56
ECO_IMAGE_WINDOW_round = 180 48 206 84
ECO_IMAGE_WINDOW_flags = 86 80 126 110

eco-images:
	@mkdir -p $(ECO_BUILD_DIR)/logs
	@$(foreach region,$(ECO_IMAGE_REGIONS), \
	    IMAGE_DEF=$(ECO_BUILD_DIR)/final.def IMAGE_CHANGED_NETS=$(ECO_BUILD_DIR)/5_1_changed_nets.txt \
	    IMAGE_SPARE_MAP=$(ECO_SPARE_MAP) IMAGE_WINDOW="$(ECO_IMAGE_WINDOW_$(region))" IMAGE_WIDTH=800 \
	    IMAGE_OUT=$(ECO_BUILD_DIR)/eco_$(region).png $(PYTHON_EXE) $(FLOW_DIR)/eco_image.py \
	        > $(ECO_BUILD_DIR)/logs/eco_image_$(region).log 2>&1 \
	        || { tail -5 $(ECO_BUILD_DIR)/logs/eco_image_$(region).log; exit 1; }; \
	    grep '^eco_image:' $(ECO_BUILD_DIR)/logs/eco_image_$(region).log;)

# The patched bench must fail on release 2.0's RTL: the copy's model and
# bench with the RTL of rtl/.
ECO_BENCH_CASE_DIR = $(ECO_BUILD_DIR)/bench_case

.PHONY: eco-bench-case
eco-bench-case: eco-source
	@rm -rf $(ECO_BENCH_CASE_DIR) && mkdir -p $(ECO_BENCH_CASE_DIR)
	@sed 's#"$(ECO_SOURCE_DIR)/rtl/#"rtl/#' $(ECO_DESIGN_JSON) > $(ECO_BENCH_CASE_DIR)/design.json
	@sed 's#^design *=.*#design = "$(ECO_BENCH_CASE_DIR)/design.json"#; s/^name = .*//' \
	    signoff/$(ECO_NAME).toml > $(ECO_BENCH_CASE_DIR)/case.toml
	@signoff run $(ECO_BENCH_CASE_DIR)/case.toml --only bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco_bench_case > $(ECO_BENCH_CASE_DIR)/case.log 2>&1; \
	    result=$$?; grep -E '^(PASS|FAIL|ERROR) +bench' $(ECO_BENCH_CASE_DIR)/case.log; \
	    $(call case_verdict,eco_bench,$(ECO_BENCH_CASE_DIR)/case.log,ID reads 44504426)
	@cat build/signoff/eco_bench_case/bench/run.*.log > $(ECO_BENCH_CASE_DIR)/runs.log; result=1; \
	    $(call case_verdict,eco_bench_flags,$(ECO_BENCH_CASE_DIR)/runs.log,clip flags .* expected)

# Mutants of the patched RTL that survived draws beyond sign-off's own: the
# patched bench must fail on each, with the message of the test that was
# written for it.
ECO_MUTANT_CASES = coef_address horner_marker capture_read fir_encode capture_reset
ECO_MUTANT_DIR   = $(ECO_BUILD_DIR)/mutant_cases

ECO_MUTANT_EXPECT_coef_address  = sample [0-9]*: dac_data [0-9a-f]*, model
ECO_MUTANT_EXPECT_horner_marker = first sample of a new set with p2 bit 0 at 0
ECO_MUTANT_EXPECT_capture_read  = capture state 2 after the drain of a run with a refused read
ECO_MUTANT_EXPECT_fir_encode    = sample [0-9]*: dac_data [0-9a-f]*, model
ECO_MUTANT_EXPECT_capture_reset = before the core reset of [0-9]* reached the logic, expected RUNNING

ECO_MUTANT_TARGETS = $(ECO_MUTANT_CASES:%=eco-mutant-case-%)

.PHONY: eco-mutant-cases $(ECO_MUTANT_TARGETS)
eco-mutant-cases: $(ECO_MUTANT_TARGETS)

$(ECO_MUTANT_TARGETS): eco-mutant-case-%: eco-source
	@rm -rf $(ECO_MUTANT_DIR)/$* && mkdir -p $(ECO_MUTANT_DIR)/$*
	@cp -r $(ECO_SOURCE_DIR) $(ECO_MUTANT_DIR)/$*/src
	@cd $(ECO_MUTANT_DIR)/$*/src && patch -p1 --quiet --no-backup-if-mismatch \
	    < $(CURDIR)/tests/cases/eco_mutant_$*.patch \
	    || { echo "eco_mutant_$*_case: FAIL (the mutant does not apply)"; exit 1; }
	@sed 's#"$(ECO_SOURCE_DIR)/#"$(ECO_MUTANT_DIR)/$*/src/#' $(ECO_DESIGN_JSON) > $(ECO_MUTANT_DIR)/$*/design.json
	@sed 's#^design *=.*#design = "$(ECO_MUTANT_DIR)/$*/design.json"#; s/^name = .*//' \
	    signoff/$(ECO_NAME).toml > $(ECO_MUTANT_DIR)/$*/case.toml
	@signoff run $(ECO_MUTANT_DIR)/$*/case.toml --only bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco_mutant_$* > $(ECO_MUTANT_DIR)/$*/case.log 2>&1; \
	    result=$$?; grep -E '^(PASS|FAIL|ERROR) +bench' $(ECO_MUTANT_DIR)/$*/case.log; \
	    cat build/signoff/eco_mutant_$*/bench/run.*.log > $(ECO_MUTANT_DIR)/$*/runs.log 2>/dev/null; \
	    grep -m 1 '$(ECO_MUTANT_EXPECT_$*)' $(ECO_MUTANT_DIR)/$*/runs.log; \
	    $(call case_verdict,eco_mutant_$*,$(ECO_MUTANT_DIR)/$*/runs.log,$(ECO_MUTANT_EXPECT_$*))

# Mutants that change no output by argument, proved by model checking
include proofs/mutant_proofs.mk

# The planted fault of the spare script: a flop row that names a flop in use
.PHONY: eco-spare-case
eco-spare-case:
	@mkdir -p $(CHECK_DIR)/cases
	@ODB_IN=$(RELEASE_BUILD_DIR)/final.odb ECO_REPORT=$(CHECK_DIR)/cases/eco_spare_patch.rpt \
	    ECO_PATCH_DEF=$(CHECK_DIR)/cases/eco_spare_patch.def \
	    ECO_CHANGED_NETS=$(CHECK_DIR)/cases/eco_spare_changed.txt \
	    ECO_SPARE_MAP=tests/cases/eco_spare_map_taken_flop.tsv SCAN_CHAIN_FILE=$(RELEASE_BUILD_DIR)/scan_chains.tsv \
	    $(call layout_command,eco_spares.tcl) > $(CHECK_DIR)/cases/eco_spare_case.log 2>&1; \
	    result=$$?; grep '^eco:' $(CHECK_DIR)/cases/eco_spare_case.log | head -3; \
	    $(call case_verdict,eco_spares,$(CHECK_DIR)/cases/eco_spare_case.log,is in use. D is not on a spare tie net)

# The planted fault of the scan link check: one SI moved two flops back
ECO_SCAN_FAULT_AT ?= 3:40

.PHONY: eco-scan-case
eco-scan-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(MAKE) --no-print-directory ECO_METAL=1 BUILD_DIR=$(ECO_BUILD_DIR) $(ECO_BUILD_DIR)/scan_chains.tsv
	@ODB_IN=$(RELEASE_BUILD_DIR)/final.odb ECO_REPORT=$(CHECK_DIR)/cases/eco_patch.rpt \
	    ECO_PATCH_DEF=$(CHECK_DIR)/cases/eco_patch.def ECO_CHANGED_NETS=$(CHECK_DIR)/cases/eco_changed.txt \
	    ECO_SCAN_FAULT=$(ECO_SCAN_FAULT_AT) SCAN_CHAIN_FILE=$(ECO_BUILD_DIR)/scan_chains.tsv \
	    $(call layout_command,eco_spares.tcl) > $(CHECK_DIR)/cases/eco_scan_case.log 2>&1; \
	    result=$$?; grep '^scan_links:' $(CHECK_DIR)/cases/eco_scan_case.log | head -5; \
	    $(call case_verdict,scan_links,$(CHECK_DIR)/cases/eco_scan_case.log,scan_links: FAIL chain)

# ----------------------------------------------------------------------------
# Speed grade study
# ----------------------------------------------------------------------------
include flow/study.mk
