# ----------------------------------------------------------------------------
# global_place.tcl : first global placement, before the scan stitch
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(ODB_OUT)
