# ----------------------------------------------------------------------------
# macro_paths.tcl : worst paths into and out of the SRAMs
# ----------------------------------------------------------------------------

set check_tag macro_paths
source [file join [file dirname [info script]] load_layout.tcl]

set macros [get_cells -hierarchical -filter "ref_name == [check_setting macro_paths MACRO_MASTER]"]
if {[llength $macros] != 18} {
    check_fail macro_paths "[llength $macros] SRAMs found, 18 expected"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs  [get_pins -of_objects $macros -filter "direction == input"]

# Readback and reload start at the macro outputs, writes end at its inputs
foreach {label kind pins} [list "from the SRAMs" from $outputs "into the SRAMs" to $inputs] {
    foreach delay {max min} {
        set paths [find_timing_paths -$kind $pins -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            check_fail macro_paths "no $delay path $label"
        }
        set path [lindex $paths 0]
        puts [format "macro_paths: %-15s %s slack %+7.1f ps, %s to %s" $label \
                  [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
}
# Two-cycle capture read
# The 16 capture macros and the select registers start the multicycle path
# into the one read register, which the constraints time over two periods.
set read_ends [get_pins -quiet u_capture.select_data_q*/D]
if {[llength $read_ends] != 32} {
    check_fail macro_paths "[llength $read_ends] capture read register pins found, 32 expected"
}
set capture_outputs [get_pins -of_objects [get_cells -quiet u_capture.g_macro*.u_sram.u_macro] \
                         -filter "direction == output"]
set selects [get_pins -quiet {u_capture.read_half_q*/CLK u_capture.read_macro_q*/CLK}]
if {[llength $selects] != 17} {
    check_fail macro_paths "[llength $selects] capture read select registers found, 17 expected"
}
foreach {label starts} [list "capture read" $capture_outputs "read selects" $selects] {
    foreach delay {max min} {
        set paths [find_timing_paths -from $starts -to $read_ends -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            check_fail macro_paths "no $delay path $label"
        }
        set path [lindex $paths 0]
        puts [format "macro_paths: %-15s %s slack %+7.1f ps, %s to %s" $label \
                  [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
}

# Enable paths into the gate of each macro, from the chip-enable registers
set gates {}
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    set gate [get_cells -quiet -of_objects $driver]
    if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
        check_fail macro_paths "[get_full_name $macro] is not clocked through a gate"
    }
    lappend gates $gate
}
set enables [get_pins -of_objects $gates -filter "name == ENA"]
if {[llength $enables] != 18} {
    check_fail macro_paths "[llength $enables] gate enables found, 18 expected"
}
foreach delay {max min} {
    set paths [find_timing_paths -to $enables -path_delay $delay -group_path_count 1]
    if {![llength $paths]} {
        check_fail macro_paths "no $delay path into the SRAM gate enables"
    }
    set path [lindex $paths 0]
    puts [format "macro_paths: %-15s %s slack %+7.1f ps, %s to %s" "gate enables" \
              [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
              [get_full_name [get_property $path startpoint]] \
              [get_full_name [get_property $path endpoint]]]
}

report_checks -from $outputs -path_delay max -format full_clock_expanded -digits 1
report_checks -to $enables -path_delay max -format full_clock_expanded -digits 1
