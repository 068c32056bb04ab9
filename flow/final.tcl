# ----------------------------------------------------------------------------
# final.tcl : final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stem $::env(REPORT_DIR)/final
set ::figures {}

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------
detailed_route -check_only -output_drc $stem.drc.rpt
figure final router_violations [detailed_route_num_drvs]
figure final antennas          [check_antennas -report_file $stem.antenna.rpt]
figure final wiring_faults     [check_wiring]
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# The DEF is written ahead of extraction, which drops the router's patches.
# The netlist leaves out the fill and tap cells, which have no signal pins.
write_def $::env(FINAL_DEF)
write_verilog -remove_cells [get_lib_cells $::env(NETLIST_LEFT_OUT)] $::env(FINAL_NETLIST)
write_db $::env(ODB_OUT)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the files of both corners hold
# the same extraction.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach file $::env(FINAL_SPEF_FILES) {
    write_spef $file
}

# The timer takes the extraction from the files.
foreach corner $corners file $::env(FINAL_SPEF_FILES) {
    read_spef -corner $corner $file
}
read_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
clock_report  $stem final
timing_report $stem final

# The same by the constraints alone, as sign-off's timer reads them
source $::env(PLAIN_TIMING_HOOK)
timing_report $stem final plain_
write_figures $stem
