# ----------------------------------------------------------------------------
# constraints.tcl : laypnr sign-off aim and port buffers
# ----------------------------------------------------------------------------

# The port delays are fixed budgets of the neighbours, not shares of the
# period, so they must not grow where a clock is missed.
set_signoff_aim -ports 0

# Every port keeps a buffer of its own, which sign-off asks for, also where
# the aim would leave a port with a given driver and delay without one.
set_opt_config -keep_port_buffers 1
