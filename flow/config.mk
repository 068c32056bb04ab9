# ----------------------------------------------------------------------------
# config.mk : layout settings of dpd_top by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and paths
# ----------------------------------------------------------------------------
DESIGN_NAME          = dpd_top
LEVEL_NAME           = dpd_top_1966
DESIGN_JSON          = design.json
BUILD_DIR            = build/$(LEVEL_NAME)
FLOW_DIR             = flow
PLATFORM_DIR         = $(FLOW_HOME)/platforms/asap7
SDC_FILE             = constraints/dpd_top_func.sdc
SDC_DIR              = /opt/signoff

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# LVT comes first: it gives the flops, the clock cells and the ties. RVT is
# open to logic, and SLVT to the setup repair's second pass (below).
VT_TAGS              = L R SL
LIB_DIR              = $(PLATFORM_DIR)/lib/NLDM
LIB_FAMILIES         = SEQ_%VT_SS_nldm_220123.lib \
                       INVBUF_%VT_SS_nldm_220122.lib.gz \
                       SIMPLE_%VT_SS_nldm_211120.lib.gz \
                       AO_%VT_SS_nldm_211120.lib.gz \
                       OA_%VT_SS_nldm_211120.lib.gz
vt_name              = $(if $(filter SL,$(1)),SLVT,$(1)VT)
CELL_LIB_FILES       = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
                         $(subst %VT,$(call vt_name,$(vt)),$(LIB_FAMILIES))))
MACRO_MASTER         = fakeram_256x64
MACRO_LIB_FILES      = $(LIB_DIR)/$(MACRO_MASTER).lib
LIB_FILES            = $(CELL_LIB_FILES) $(MACRO_LIB_FILES)

# Layout times the slow and the fast corner together. The SRAM has a typical
# view only, which serves both. The typical views serve the hand-off Liberty.
FAST_LIB_FILES       = $(subst _SS_,_FF_,$(CELL_LIB_FILES)) $(MACRO_LIB_FILES)
TYPICAL_LIB_FILES    = $(subst _SS_,_TT_,$(CELL_LIB_FILES)) $(MACRO_LIB_FILES)

KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS_FILES       = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF             = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS              = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS           = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
PLACE_SITE           = asap7sc7p5t

# Cells kept out of every stage
# Small cells crowd the pins of M1 and are left out as the platform does.
# DFFHQx4 and the other flops without a scan twin would not survive the scan
# swap, and flops and latches are LVT only.
DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* \
                       DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
                       DFF*_R DFF*_SL SDF*_R SDF*_SL

# SLVT plan
# Synthesis and layout map to LVT and RVT. Each setup repair then gives the
# endpoints that still miss a second pass with SLVT open to logic cells. The
# lane cells are SLVT by name (clock trees below).
LAYOUT_DONT_USE_CELLS = *_ASAP7_75t_SL
SLVT_REPAIR_DONT_USE  = DFF*_SL SDF*_SL ICG*_SL HB*_SL DHL*_SL DLL*_SL

# Delay cells for hold repair only
HOLD_CELLS           = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                       HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                       HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops come only from the scan swap after the floorplan.
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF* $(LAYOUT_DONT_USE_CELLS)
SYNTH_LIB_FILES      = $(LIB_FILES)
SYNTH_KEEP_CELLS     = ICG* INV*
SYNTH_FLOP_PATTERN   = DFF*
SYNTH_RESET_PORTS    = core_rst_n cfg_rst_n
SYNTH_UNTIMED_OUTPUTS = dac_data* dac_frame*
SYNTH_EFFORT         = medium
SYNTH_PARAMETERS     =
SLVT_MAX_SHARE       = 0.32

# Synthesis picks the form of each carry-propagate adder from its own delay
# estimate, which read a ripple chain of 17 bits about 150 ps faster than
# placed timing at SS did, and repair can't rebuild an adder. The registers
# behind those adders get a tighter bound in synthesis alone, so that it
# builds a carry network there. Layout and sign-off time them at the clock.
# The bound keeps the 218 ps under the period that served at 678.168 ps.
# The carry registers of the columns below a rounding point end such an
# adder too, behind the last level of their tree.
SYNTH_TIGHT_REGISTERS = *z_sum_q* *z_difference_q* *tap_sum_q* *u_fir*sum_i_q* \
                        *u_fir*sum_q_q* *quotient_q* *low_carry*
SYNTH_TIGHT_DELAY    = 290

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized from the synthesized cell area, with every flop counted
# at its scan twin, plus the macros. FLOOR_CELL_AREA replaces the measured
# figure, and CORE_HEIGHT fixes the outline. Release 3.1 takes 65 row
# steps, a core of 210.60 x 140.40 um in a die of 217.08 x 144.72 um, which
# holds 66% with the 12,640.3 um2 of macros for less than 7,176.1 um2 of
# cells at freeze. Release 3.0 froze 7,342.2 um2 in 66 steps (142.56 um).
CORE_UTILIZATION     = 66
CORE_ASPECT          = 1.5
FLOOR_CELL_AREA      = measured
CORE_HEIGHT          = 140.40
CORE_GRID_Y          = 2.16
CORE_MARGIN_Y        = 2.16

# Macro rows
MACRO_CAPTURE        = u_capture.*
MACRO_COEF_BANK      = u_coef.*
MACRO_CHANNEL        = 8.0
MACRO_GAP            = 0.072
MACRO_HALO_X         = 1.0
MACRO_HALO_Y         = 2.0

# Pins
PIN_LAYER_H          = M4
PIN_LAYER_V          = M5
PIN_PITCH_WEST       = 0.48
PIN_PITCH_EAST       = 0.48
PIN_LANE_GAP         = 1.92
PIN_PITCH_NORTH      = 0.24
PIN_PITCH_SOUTH      = 0.48

# Taps and layers
# M1 holds the pins of the cells and carries no routes.
TAP_CELL             = TAPCELL_ASAP7_75t_L
TAP_DISTANCE         = 25
SIGNAL_LAYERS        = M2-M7
CLOCK_LAYERS         = M5-M7
CLOCK_WIRE_LAYER     = M5
TRACKS_TCL           = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M5 pair every 5.4 um takes about a tenth of the M5 tracks. With M8 at
# the same pitch the placed design's drop read 2.1% at the slow corner,
# against 9.4% with both at 10.8 um. M5 joins M8 by a stacked via whose M6
# pad is as tall as the M8 strap, and the deck allows M6 0.64 um at most, so
# M8 is kept at 0.576 um and doubled in number.
PDN_RAIL_WIDTH       = 0.018
PDN_RAIL_PITCH       = 0.54
PDN_M5_WIDTH         = 0.216
PDN_M5_SPACING       = 0.24
PDN_M5_PITCH         = 5.4
PDN_M5_OFFSET        = 2.7
PDN_M8_WIDTH         = 0.576
PDN_M8_SPACING       = 0.774
PDN_M8_PITCH         = 2.7
PDN_M8_OFFSET        = 1.35
PDN_M9_WIDTH         = 1.6
PDN_M9_SPACING       = 1.6
PDN_M9_PITCH         = 10.8
PDN_M9_OFFSET        = 5.4
PDN_CUT_PITCH_M5_M8  = 0.078
PDN_CUT_PITCH_M8_M9  = 0.114
PDN_MACRO_HALO       = 1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each plain flop and its scan twin, which has the same D, CLK and QN.
SCAN_SWAP_MAP        = DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
                       DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
                       DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
SCAN_ENABLE_PORT     = scan_en
SCAN_IN_PORT         = scan_in
SCAN_OUT_PORT        = scan_out
SCAN_CHAINS          = 16
SCAN_SLOW_CLOCK      = clk_cfg
SCAN_RESET_PORTS     = core_rst_n cfg_rst_n
SCAN_OUT_GATE        = AND2x2_ASAP7_75t_L
SCAN_OUT_INVERTER    = INVx1_ASAP7_75t_L

# The chains are stitched after the clock tree, once the port buffers are
# in, so the stitch buffers its own ports.
SCAN_PORT_BUFFER     = BUFx2_ASAP7_75t_L

# The layout leaves scan_en open, so that the shift paths get hold repair.
OPEN_SCAN_ENABLE     = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
PLACE_DENSITY        = 0.62
IR_SUPPLY_VOLTAGE    = 0.63

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each cluster holds the cells below and a tie cell that holds all their
# inputs low. The kit has no 2:1 mux, so AO22 with a spare inverter on the
# select stands in for one. Release 1.2's change took four NAND2 functions
# and two NOR2 in each of its busiest clusters, two of the NAND2 through
# AOI21 and AOI22, and no more than one of any other kind.
SPARE_CELLS          = INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L \
                       BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                       NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
                       NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_L \
                       NOR2x1_ASAP7_75t_L NOR2x2_ASAP7_75t_L \
                       AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
SPARE_TIE_CELL       = TIELOx1_ASAP7_75t_L

# Spare flops
# Scan flops with D on the tie net, clocked from clk_core as ordinary sinks
# of the tree and stitched into the chains after it, so a change that takes
# one rewires only its D and QN.
SPARE_FLOP_CELL      = SDFHx1_ASAP7_75t_L
SPARE_FLOPS          = 2

# A grid of clusters over the band between the macro rows, and more on the
# units, about one for every SPARE_UNIT_CELLS named cells of a unit. Units
# are regular expressions on the instance path.
SPARE_GRID_COLUMNS   = 8
SPARE_GRID_ROWS      = 3
SPARE_UNITS          = u_magsq u_horner u_rotator u_fir u_round g_lane\[[0-9]+\]\.u_lane u_axi
SPARE_UNIT_CELLS     = 400
SPARE_MARGIN         = 5.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Repair aims at sign-off timing, so setup takes no margin of its own. The
# hold margin covers the step from estimated to extracted wires.
SETUP_MARGIN         = 0
HOLD_MARGIN          = 5

# The ECO on the routed layout times its own extraction, which read its last
# path 0.2 ps better than the final report, so it aims a little beyond 0.
ECO_SETUP_MARGIN     = 5

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree is built for 50 ps of skew against the 60 ps limit. Trunks keep
# twice the spacing of their layers. Their width stays, since the width
# tables of M2 to M7 allow no width between the least and five times it.
CTS_MAX_SKEW         = 50
CLOCK_NDR_WIDTH      = 1
CLOCK_NDR_SPACING    = 2

# Leaves added by hand for the DAC lanes take the size from this list whose
# arrival lies nearest the mean of the registers.
CLOCK_LEAF_SIZES     = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                       BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# SRAM gates
# The feed of each quarter's gates is tried on the two nearest nets of every
# depth of the tree in the first leaf size, then in every leaf size on the
# two best. ICGx4 is the smallest gate that keeps the macro pin inside its
# 227 ps transition at SS.
CLOCK_SRAM_GATE_SIZES = ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CLOCK_SRAM_GATE_FEEDS = 2

# West input leaf
# The registers of the sample ports get a leaf of their own at the mean
# arrival of both corners, because their port budgets count from it.
CLOCK_INPUT_LEAF     = 1
CLOCK_INPUT_PORTS    = in_*

# Capture macro lead
# Each capture macro's clock pin is built to arrive this far ahead of the
# mean of its read registers at SS, and the clock report fails under the
# least lead. The 10 ps between them are for the step from the estimated
# tree to routed wires. The read is a two-cycle path and needs no lead. It
# is kept for the write pins, whose 50 ps hold the early clock meets in part:
# without it the tree stage took 1,426 hold cells at SRAM pins, against 466
# with it, and the write setup at SS stayed within 4 ps. A lead of 35 ps
# put the tree's skew at SS over 60 ps with release 3.1's netlist.
CLOCK_CAPTURE_LEAD     = 25
CLOCK_CAPTURE_LEAD_MIN = 15

# Capture root
# Where CLOCK_CAPTURE_ROOT is 1 the capture feeds take a branch of their own
# from the clk_core port, up to this many buffers at the core centre. Else
# they tap the register tree like the coefficient banks.
CLOCK_CAPTURE_ROOT       = 1
CLOCK_CAPTURE_ROOT_DEPTH = 3

# Coefficient bank lead
# The banks' clock pins are built this far ahead of the register mean at
# SS, for the hold of their write pins as the capture macros. With the same
# lead as those the skew moves little.
CLOCK_BANK_LEAD        = 25
CLOCK_CFG_DELAY_CELL = BUFx4f_ASAP7_75t_L

# DAC lanes
# The lane cells are SLVT, because derating takes 10% of their delay from
# the window. Every lane pin is driven by the same output buffer. The data
# inverters match the lane clock inverter, and the delay cells after that
# inverter make up for the clock-to-output time of the lane registers.
LANE_REGISTER        = SDFHx4_ASAP7_75t_SL
LANE_INVERTER        = INVx2_ASAP7_75t_SL
LANE_OUTPUT_BUFFER   = BUFx6f_ASAP7_75t_SL
LANE_SPLIT_BUFFER    = BUFx2_ASAP7_75t_L
LANE_CLOCK_DELAY     = HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routing leaves this share of every signal layer for the detailed
# router to reach pins and mend its own conflicts.
ROUTE_LAYER_ADJUSTMENT = 0.25

# Detailed routing starts only where the slow corner misses setup by less
# than a tenth of the period on global routes, whose estimate is pessimistic.
ROUTE_SETUP_LIMIT    = -51

# Decap
# Decap fills the free sites within these distances of the clock drivers
# and the lane cells, and around the SRAMs, before detailed routing. The
# SRAM strip reaches 3 um past the 2 um halo of rows into the band.
# Elsewhere each gap keeps 1.08 um free, room for two hold buffers of the
# ECO.
DECAP_CELLS          = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                       DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
DECAP_TABLE          = flow/decap_cells.txt
DECAP_CLOCK_MARGIN   = 2.0
DECAP_LANE_MARGIN    = 2.0
DECAP_LANE_CELLS     = g_lane* lane*_*
DECAP_SRAM_STRIP     = 5.0
DECAP_KEEP_FREE      = 1.08
FILL_CELLS           = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
                       FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
