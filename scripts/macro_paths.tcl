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
report_checks -from $outputs -path_delay max -format full_clock_expanded -digits 1
