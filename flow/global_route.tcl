# ----------------------------------------------------------------------------
# global_route.tcl : global routes and timing repair on them
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl

set stem $::env(REPORT_DIR)/4_1_global_route

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $stem.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design
repair_setup $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
repair_setup $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stem.congestion.rpt
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Routing ends in an error where tracks run out. Edges over the share kept
# for detailed routing are counted from the congestion report.
set report [open $stem.congestion.rpt]
set congested [regexp -all {violation type} [read $report]]
close $report
set ::figures {}
figure global_route edges_over_adjusted_capacity $congested

estimate_parasitics -global_routing
clock_report  $stem global_route
timing_report $stem global_route
write_figures $stem

# Detailed routing starts only from timing near closure. The database is
# written first, so that a stage that stops here can still be read.
write_db $::env(ODB_OUT)
set worst [worst_slack -max -scene slow]
if {$worst < $::env(ROUTE_SETUP_LIMIT)} {
    error "global_route: setup misses by [format %.1f [expr {-$worst}]] ps at the slow corner,\
           over the [expr {-$::env(ROUTE_SETUP_LIMIT)}] ps that detailed routing starts from"
}
