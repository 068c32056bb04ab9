# ----------------------------------------------------------------------------
# synth_stages.tcl : synthesis with its stages, for eqcheck's hints
# ----------------------------------------------------------------------------

# The flow's script is sourced as it stands, so that this netlist and the
# flow's stay alike byte for byte and synth.tcl keeps its date. Only the
# call of synthesize gains the folder of its stages.
rename synthesize synthesize_plain

proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(SYNTH_STAGES_DIR)
}

source [file join [file dirname [info script]] synth.tcl]
