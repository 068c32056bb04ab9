# ----------------------------------------------------------------------------
# route.tcl : antennas, detailed routes, fill and routed timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stem $::env(REPORT_DIR)/4_route
set ::figures {}

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------
# The kit has no diode cell, so a violation is cured by bridges to a higher
# layer.
set antennas [check_antennas -report_file $stem.antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas "" -jumper_only
}
figure route antennas_global $antennas

# ----------------------------------------------------------------------------
# Detailed routes
# ----------------------------------------------------------------------------
detailed_route -output_drc $stem.drc.rpt -verbose 1
figure route router_violations [detailed_route_num_drvs]

set antennas [check_antennas -report_file $stem.antenna.rpt]
figure route antennas $antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill cells come after the routes. Decap cells are left out, since their
# M1 can break spacing to the wires already there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
figure route wiring_faults [check_wiring]
figure route routed        [design_is_routed]

write_db $::env(ODB_OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the database.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
clock_report  $stem route
timing_report $stem route
write_figures $stem
