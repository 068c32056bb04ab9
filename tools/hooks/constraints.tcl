# ----------------------------------------------------------------------------
# constraints.tcl : laypnr sign-off aim and port buffers
# ----------------------------------------------------------------------------

# The port delays are fixed budgets of the neighbours, not shares of the
# period, so they must not grow where a clock is missed.
set aim_options {-ports 0}

# Coupling
# The full coupling estimate prices the slow edges of long placed nets,
# which repair has yet to sharpen, at up to three times their cell delay.
# PLACE_AIM_COUPLING, where set, takes its place until the tree is built,
# and ROUTE_AIM_COUPLING after it.
set coupling_name [expr {[info exists ::clock_tree_built] && $::clock_tree_built
                         ? "ROUTE_AIM_COUPLING" : "PLACE_AIM_COUPLING"}]
if {[info exists ::env($coupling_name)] && $::env($coupling_name) ne ""} {
    lappend aim_options -coupling $::env($coupling_name)
}
set_signoff_aim {*}$aim_options

# Every port keeps a buffer of its own, which sign-off asks for, also where
# the aim would leave a port with a given driver and delay without one.
set_opt_config -keep_port_buffers 1
