# ----------------------------------------------------------------------------
# views.tcl : hand-off timing view of one corner, abstract and constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(PLAIN_TIMING_HOOK)

read_spef $::env(VIEW_SPEF)

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)

# The abstract and the constraints are the same at every corner, so the
# session of the slow corner writes them.
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef $::env(VIEW_LEF)
    write_sdc $::env(VIEW_SDC)
}
