# ----------------------------------------------------------------------------
# stage_layout.tcl : DEF and estimated parasitics of a stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# A stage before routing has no extraction, so the checks take the
# placement estimate of the flow, one file a corner.
set stem $::env(STAGE_OUT)
write_def $stem.def
estimate_parasitics -placement -spef_file $stem.spef
foreach corner $corners tag {ss ff} {
    file rename -force ${stem}_$corner.spef ${stem}_$tag.spef
}
puts "stage_layout: [file tail $::env(ODB_IN)] as $stem.def with parasitics at [join $corners {, }]"
