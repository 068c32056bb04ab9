# ----------------------------------------------------------------------------
# judge_repair.tcl : setup repair of the placement, ideal clocks
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose

write_db $::env(ODB_OUT)
