# ----------------------------------------------------------------------------
# eco.tcl : last timing and limit repairs on the routed layout
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stem $::env(REPORT_DIR)/5_eco
set ::figures {}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Only the fill goes, since the decap was routed around.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_constraints
global_route -start_incremental
repair_design

repair_setup $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_setup $::env(ECO_SETUP_MARGIN)
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routes of the touched nets
# ----------------------------------------------------------------------------
detailed_route -output_drc $stem.drc.rpt -verbose 1
figure eco router_violations [detailed_route_num_drvs]
figure eco antennas          [check_antennas -report_file $stem.antenna.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
figure eco wiring_faults [check_wiring]

write_db $::env(ODB_OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
clock_report  $stem eco
timing_report $stem eco
write_figures $stem
