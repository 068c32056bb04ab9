# ----------------------------------------------------------------------------
# lane_check.tcl : DAC lane window at one corner, for trimming
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

source $::env(PLAIN_TIMING_HOOK)

if {$::env(LANE_PARASITICS) in {placement global_routing}} {
    estimate_parasitics -$::env(LANE_PARASITICS)
} elseif {$::env(LANE_PARASITICS) eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    read_spef $::env(LANE_PARASITICS)
}

proc port_slack {port delay} {
    with_output_to_variable text [list report_checks -to [get_ports $port] \
        -path_delay $delay -format end]
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "lanes: no $delay check at $port"
    }
    return $slack
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# Setup slack S and hold slack H bound data minus clock at the pin from both
# sides. The window is centred where they are equal, and the figure below
# is data minus clock midway between the early and the late reading.
set corner [lindex $corners 0]
set table  [open $::env(LANE_REPORT) w]
puts $table [format "%-14s %4s %8s %8s %8s" port lane setup hold offset]
set all_setup {}
set all_hold  {}
foreach lane {0 1 2 3} {
    set ports [list "dac_frame\[$lane\]"]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "dac_data\[[expr {8 * $lane + $bit}]\]"
    }
    set offsets {}
    foreach port $ports {
        set setup  [port_slack $port max]
        set hold   [port_slack $port min]
        set offset [expr {($hold - $setup) / 2.0 - 6.0}]
        lappend offsets $offset
        lappend all_setup $setup
        lappend all_hold  $hold
        puts $table [format "%-14s %4d %8.1f %8.1f %8.1f" $port $lane $setup $hold $offset]
    }
    puts "lanes: $corner lane $lane, data minus clock\
          [format %.1f [tcl::mathfunc::min {*}$offsets]] to\
          [format %.1f [tcl::mathfunc::max {*}$offsets]] ps"
}
puts "lanes: $corner worst setup [format %.1f [tcl::mathfunc::min {*}$all_setup]] ps,\
      worst hold [format %.1f [tcl::mathfunc::min {*}$all_hold]] ps"
close $table
