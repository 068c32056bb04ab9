# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair behind the clock trees
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_setup $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# Hold cells lengthen the paths into the SRAMs, whose drivers then need a
# second look for setup.
repair_setup $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set stem $::env(REPORT_DIR)/3_cts
clock_report  $stem cts_repair
timing_report $stem cts_repair
write_figures $stem

write_db $::env(ODB_OUT)
