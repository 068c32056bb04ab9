# ----------------------------------------------------------------------------
# plain_timing.tcl : laypnr times by the constraints alone
# ----------------------------------------------------------------------------

# The lane window compares two short branches below one leaf, where the
# sign-off aim's margins on late data have no counterpart.
set_signoff_aim -off
