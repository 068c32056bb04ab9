# ----------------------------------------------------------------------------
# eco_paths.tcl : worst paths through the nets of a metal-only change
# ----------------------------------------------------------------------------

set check_tag eco_paths
source [file join [file dirname [info script]] load_layout.tcl]

# Every new net of the spare table and the D pin of every spare flop that
# it takes, and the worst setup and hold path through each, at this corner
set names {}
set table [open [check_file eco_paths [check_setting eco_paths ECO_SPARE_MAP]]]
while {[gets $table line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        gate {
            lappend names [lindex $fields 2]
        }
        flop {
            lappend names "[lindex $fields 1]/D"
        }
    }
}
close $table
if {![llength $names]} {
    check_fail eco_paths "no gate rows in $::env(ECO_SPARE_MAP)"
}

set worst [dict create max {} min {}]
foreach name $names {
    if {[string match */D $name]} {
        set through [get_pins -quiet $name]
    } else {
        set through [get_nets -quiet $name]
    }
    if {$through eq ""} {
        check_fail eco_paths "no net or pin $name in the layout"
    }
    foreach delay {max min} {
        set paths [find_timing_paths -through $through -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            check_fail eco_paths "no $delay path through $name"
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        puts [format "eco_paths: %-10s %s slack %+7.1f ps, %s to %s" $name \
                  [expr {$delay eq "max" ? "setup" : "hold "}] $slack \
                  [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
        if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
            dict set worst $delay [list $slack $name $path]
        }
    }
}

set failed 0
foreach delay {max min} {
    lassign [dict get $worst $delay] slack name path
    puts [format "eco_paths: corner %s worst %s %+7.1f ps through %s" $corner \
              [expr {$delay eq "max" ? "setup" : "hold "}] $slack $name]
    if {$slack < 0} {
        set failed 1
    }
    set through [expr {[string match */D $name] ? [get_pins $name] : [get_nets $name]}]
    report_checks -through $through -path_delay $delay -format full_clock_expanded \
        -fields {cap slew} -digits 1
}
if {$failed} {
    puts "eco_paths: FAIL at $corner"
    exit 1
}
puts "eco_paths: PASS at $corner"
