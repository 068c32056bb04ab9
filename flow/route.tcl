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
# Decap
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/decap.tcl
check_placement -verbose
figure route decap_cells     $placed
figure route decap_area_um2  [format %.1f $placed_area]
figure route decap_pf        [format %.3f [expr {$placed_farads / 1000.0}]]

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
# Fill cells come after the routes. Decap cells added now could break
# spacing to the wires already there, so they come before the routes.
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
