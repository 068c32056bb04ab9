# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one mode at one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(PLAIN_TIMING_HOOK)

read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written as this corner resolves them, with its reference pins and SRAM
# scale. The Makefile adds the driving cells back to the file.
write_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# Shift mode
# The shift constraints hold scan_en high, which takes its arcs out of a
# model. It is left free here, so that the chip can time scan_en into the
# scan flops and clock gates and through the scan_out gates.
# A clock on several ports gives every arc to the first of them, so the
# tester clock is split into one clock of the same waveform per port. The
# model takes no port delays, which go with the deleted clock.
if {$::env(VIEW_MODE) eq "shift"} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

    foreach clock [all_clocks] {
        set ports [get_property $clock sources]
        if {[llength $ports] < 2} {
            continue
        }
        set name     [get_name $clock]
        set period   [get_property $clock period]
        set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
        delete_clock $clock
        foreach port $ports {
            create_clock -name ${name}_[get_name $port] -period $period -waveform $waveform $port
        }
    }
    set_propagated_clock [all_clocks]
}

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIBERTY)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef $::env(VIEW_LEF)
}
