# ----------------------------------------------------------------------------
# setup.tcl : views, design, constraints and wire values
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

if {$::env(ODB_IN) eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
} else {
    read_db $::env(ODB_IN)
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FILE)
if {$::env(CONSTRAINTS_HOOK) ne ""} {
    source $::env(CONSTRAINTS_HOOK)
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the top straps, so they get the values of the extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
