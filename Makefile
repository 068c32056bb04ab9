# ----------------------------------------------------------------------------
# Makefile : dpd_top from RTL to placed layout
# ----------------------------------------------------------------------------

include flow/config.mk

SETTINGS_DIR   = $(BUILD_DIR)/settings
LOG_DIR        = $(BUILD_DIR)/logs
REPORT_DIR     = $(BUILD_DIR)/reports
SYNTH_DIR      = $(BUILD_DIR)/synth
NETLIST        = $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_RTL_LIST = $(SYNTH_DIR)/rtl.f
PLACED_DEF     = $(BUILD_DIR)/2_place.def
PLACED_IMAGE   = $(BUILD_DIR)/2_place.png
SCAN_CHAIN_FILE = $(BUILD_DIR)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
json_field = $(shell python3 -c 'import json, sys; \
    print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
RTL_FILES          := $(if $(wildcard $(DESIGN_JSON)),$(call json_field,files))
SYNTH_INCLUDE_DIRS := $(if $(wildcard $(DESIGN_JSON)),$(call json_field,inc))

include tools/tools.mk

.PHONY: all synth floorplan place image clean FORCE
all: place

synth:     $(NETLIST)
floorplan: $(BUILD_DIR)/1_floorplan.odb
place:     $(BUILD_DIR)/2_place.odb $(PLACED_DEF)
image:     $(PLACED_IMAGE)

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
COMMON_SETTINGS      = DESIGN_NAME PLATFORM_DIR LIB_FILES TECH_LEF SC_LEFS MACRO_LEFS \
                       DONT_USE_CELLS SDC_FILE SDC_DIR SIGNAL_LAYERS
SYNTH_SETTINGS       = DESIGN_NAME SYNTH_LIB_FILES SYNTH_DONT_USE_CELLS SYNTH_KEEP_CELLS \
                       SYNTH_FLOP_PATTERN SYNTH_EFFORT SYNTH_PARAMETERS SYNTH_INCLUDE_DIRS \
                       SYNTH_RESET_PORTS SYNTH_UNTIMED_OUTPUTS SLVT_MAX_SHARE SDC_DIR
OUTLINE_SETTINGS     = CORE_UTILIZATION CORE_ASPECT FLOOR_CELL_AREA CORE_HEIGHT CORE_GRID_Y \
                       CORE_MARGIN_Y PLACE_SITE TRACKS_TCL MACRO_MASTER MACRO_CAPTURE \
                       MACRO_COEF_BANK MACRO_CHANNEL MACRO_HALO_X \
                       MACRO_HALO_Y PIN_LAYER_H PIN_LAYER_V PIN_PITCH_WEST PIN_PITCH_EAST \
                       PIN_LANE_GAP PIN_PITCH_NORTH PIN_PITCH_SOUTH TAP_CELL TAP_DISTANCE \
                       SCAN_SWAP_MAP
PDN_SETTINGS         = $(filter PDN_%,$(.VARIABLES)) MACRO_MASTER
SCAN_SWAP_SETTINGS   = SCAN_SWAP_MAP SCAN_ENABLE_PORT
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY
SCAN_STITCH_SETTINGS = $(filter SCAN_%,$(.VARIABLES))
DETAIL_PLACE_SETTINGS = REPAIR_DESIGN_ARGS PLACE_REPORT_HOOK IR_SUPPLY_VOLTAGE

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
$(eval $(call settings_file,2_2_scan_stitch,$(SCAN_STITCH_SETTINGS)))
$(eval $(call settings_file,2_place,$(DETAIL_PLACE_SETTINGS)))

export $(sort $(COMMON_SETTINGS) $(SYNTH_SETTINGS) $(OUTLINE_SETTINGS) $(PDN_SETTINGS) \
              $(SCAN_SWAP_SETTINGS) $(GLOBAL_PLACE_SETTINGS) $(SCAN_STITCH_SETTINGS) \
              $(DETAIL_PLACE_SETTINGS))
export THREADS FLOW_DIR SYNTH_DIR SYNTH_RTL_LIST NETLIST REPORT_DIR PLACED_DEF SCAN_CHAIN_FILE

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
$(eval $(call layout_step,1_1_outline,floorplan.tcl,,$(NETLIST)))
$(eval $(call layout_step,1_2_pdn,pdn.tcl,$(BUILD_DIR)/1_1_outline.odb))
$(eval $(call layout_step,1_floorplan,scan_swap.tcl,$(BUILD_DIR)/1_2_pdn.odb))
$(eval $(call layout_step,2_1_global_place,global_place.tcl,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call layout_step,2_2_scan_stitch,scan_stitch.tcl,$(BUILD_DIR)/2_1_global_place.odb))
$(eval $(call layout_step,2_place,detail_place.tcl,$(BUILD_DIR)/2_2_scan_stitch.odb,$(PLACE_REPORT_HOOK)))

$(PLACED_DEF): $(BUILD_DIR)/2_place.odb
	@test -f $@ && touch $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
$(PLACED_IMAGE): $(PLACED_DEF) $(FLOW_DIR)/image.py
	@mkdir -p $(LOG_DIR)
	@IMAGE_DEF=$(PLACED_DEF) IMAGE_OUT=$@ IMAGE_WIDTH=900 \
	    $(PYTHON_EXE) $(FLOW_DIR)/image.py > $(LOG_DIR)/image.log 2>&1 \
	    || { tail -5 $(LOG_DIR)/image.log; exit 1; }
	@echo "image: $@"

clean:
	rm -rf $(BUILD_DIR)

FORCE:
