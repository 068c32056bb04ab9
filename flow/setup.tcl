# ----------------------------------------------------------------------------
# setup.tcl : views, design, constraints and wire values
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Corners
# Layout times the slow and the fast corner together. A session of one
# corner, as for the lane table or a timing view, names it in LAYOUT_CORNERS
# and reads the constraints in that corner's role.
set corner_libraries [dict create slow LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES]
set corners {slow fast}
if {[info exists ::env(LAYOUT_CORNERS)] && $::env(LAYOUT_CORNERS) ne ""} {
    set corners $::env(LAYOUT_CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env([dict get $corner_libraries $corner]) {
        read_liberty -corner $corner $library
    }
}
if {[llength $corners] == 1} {
    set ::SIGNOFF_ROLE $corners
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
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

set_dont_use $::env(DONT_USE_CELLS)

# SLVT comes only from the setup repair below, on paths that still miss
# after LVT and RVT sizing. The lane cells are set by name.
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

# The delay cells, barred with the other small cells above, serve hold
# repair alone.
unset_dont_use $::env(HOLD_CELLS)
set_hold_only  $::env(HOLD_CELLS)

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops drop analysis on
# the top straps, so they get the values of the extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform prices clock wires at 51 ohm/um. The tree's trunks run on
# M5 to M7 and its leaves mostly on M5 and below, so M5 stands for them.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A stage after the clock tree sets clock_tree_built before it sources this
# file. The layout leaves scan_en open in the functional constraints, and
# the hand-off views hold it as the chip does.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
set ::scan_enable_free $::env(OPEN_SCAN_ENABLE)

# Reference register
# The port budgets count from the register that lies nearest the mean clock
# arrival when the constraints are read. After the tree the wires are
# estimated first, and a stage that times other wires reads the constraints
# again on them. The routed layout of release 3.0 took a register picked
# without wires, 2.6 ps before the mean at SS and 1.7 ps before it at FF,
# and the flow read the west inputs' hold at FF 2.5 ps worse than sign-off.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {$::env(CONSTRAINTS_HOOK) ne ""} {
        uplevel #0 [list source $::env(CONSTRAINTS_HOOK)]
    }
}
if {$::clock_tree_built} {
    estimate_parasitics -placement
}
read_constraints

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# LVT and RVT sizing first. The endpoints that still miss then get a second
# pass with SLVT open to logic cells, never to flops, clock gates or delay
# cells.
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin
    unset_dont_use $::env(LAYOUT_DONT_USE_CELLS)
    set_dont_use $::env(DONT_USE_CELLS)
    set_dont_use $::env(SLVT_REPAIR_DONT_USE)
    repair_timing -setup -setup_margin $margin {*}$::env(SLVT_REPAIR_ARGS)
    set_dont_use $::env(LAYOUT_DONT_USE_CELLS)
    unset_dont_use $::env(HOLD_CELLS)
}

