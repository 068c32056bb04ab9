# ----------------------------------------------------------------------------
# lane_table.tcl : DAC lane bits against their forwarded clocks
# ----------------------------------------------------------------------------

set check_tag lane_table
source [file join [file dirname [info script]] load_layout.tcl]

set pin_window        30.0
set setup_uncertainty 20.0
set hold_uncertainty  8.0
set lane_spread_limit 120.0
set late_limit        [expr {$pin_window - $setup_uncertainty}]
set early_limit       [expr {$hold_uncertainty - $pin_window}]

proc ps {time} {
    sta::time_sta_ui $time
}

proc window_mark {early late low high} {
    expr {$early >= $low && $late <= $high ? "yes" : "NO"}
}

# Every figure of the table is in ps.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    check_fail lane_table "the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Period of the constraints
set core_period [get_property [get_clocks clk_core] period]
if {![string is double -strict $core_period] || $core_period <= 0} {
    check_fail lane_table "the constraints give clk_core no period"
}
puts [format "lane_table: clk_core period %.3f ps from the constraints" $core_period]

# ----------------------------------------------------------------------------
# Lane ports against the clock edge itself
# ----------------------------------------------------------------------------
# Each lane port is timed against the falling edge of its lane clock with
# no output delay and no uncertainty, so that slack is data minus clock at
# the pins, with the common part of the two clock paths credited. The
# window and the uncertainty are applied below.
set lanes {0 1 2 3}
foreach lane $lanes {
    set names [list "dac_frame\[$lane\]"]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "dac_data\[[expr {8 * $lane + $bit}]\]"
    }
    set bit_ports($lane) [get_ports $names]
    if {[llength $bit_ports($lane)] != 9} {
        check_fail lane_table "lane $lane has [llength $bit_ports($lane)] of its 9 ports"
    }
    set forward_clock [get_clocks -quiet fwd_clk_$lane]
    if {$forward_clock eq ""} {
        check_fail lane_table "the constraints define no clock fwd_clk_$lane"
    }
    set forward_period [get_property $forward_clock period]
    if {abs($forward_period - $core_period) > 0.001} {
        check_fail lane_table "fwd_clk_$lane has a period of $forward_period ps, clk_core $core_period ps"
    }
    set_output_delay 0 -clock $forward_clock -clock_fall -max $bit_ports($lane)
    set_output_delay 0 -clock $forward_clock -clock_fall -min $bit_ports($lane)
    set_multicycle_path 0 -setup -to $bit_ports($lane)
    set_multicycle_path -1 -hold -to $bit_ports($lane)
    set_clock_uncertainty -setup 0 -from [get_clocks clk_core] -to $forward_clock
    set_clock_uncertainty -hold  0 -from [get_clocks clk_core] -to $forward_clock
}
set_clock_uncertainty -setup 0 [get_clocks fwd_clk_*]
set_clock_uncertainty -hold  0 [get_clocks fwd_clk_*]

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------
proc lane_path {port lane delay} {
    set ends [find_timing_paths -to $port -path_delay $delay]
    set end  [lindex $ends 0]
    if {[llength $ends] != 1 || [$end is_unconstrained] || ![$end is_output_delay]} {
        check_fail lane_table "[get_full_name $port] has no $delay check against its lane clock"
    }
    if {[get_name [$end target_clk]] ne "fwd_clk_$lane"} {
        check_fail lane_table "[get_full_name $port] is timed against [get_name [$end target_clk]]"
    }
    foreach pin [[$end path] pins] {
        if {[dict exists $::missing_parasitics [plain_name $pin]]} {
            check_fail lane_table "the parasitics leave out the net driven by [get_full_name $pin]"
        }
    }

    # A path end lives only until the next search, so its figures are
    # taken at once.
    list [ps [$end data_arrival_time]] [ps [$end target_clk_delay]] [ps [$end slack]]
}

# Parasitics on the forwarded clock nets, from the port back through its
# driver to the leaf
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return $drivers
}

proc iterm_name {iterm} {
    string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
foreach lane $lanes {
    set bterm [$block findBTerm "fwd_clk\[$lane\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [net_drivers [$bterm getNet]]]} {
        check_fail lane_table "fwd_clk\[$lane\] is not driven in the layout"
    }
    set checked {}
    foreach driver [net_drivers [$bterm getNet]] {
        lappend checked [iterm_name $driver]
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                foreach leaf [net_drivers [$input getNet]] {
                    lappend checked [iterm_name $leaf]
                }
            }
        }
    }
    foreach name $checked {
        if {[dict exists $missing_parasitics $name]} {
            check_fail lane_table "the parasitics leave out the net driven by $name"
        }
    }
}

set rows   {}
set misses {}
foreach lane $lanes {
    foreach port $bit_ports($lane) {
        lassign [lane_path $port $lane max] data_late clock_early late_slack
        lassign [lane_path $port $lane min] data_early clock_late early_diff
        set late_diff [expr {-$late_slack}]

        # The credit is the late less the early delay of the common clock
        # path, so it lies between zero and the clock arrival, and below one
        # period. Anything else means the two edges are not the ones of one
        # cycle, since another edge moves the credit by the period.
        set credit [expr {$data_late - $clock_early - $late_diff}]
        if {$credit < -0.5 || $credit > min($clock_early, $core_period) + 0.5} {
            check_fail lane_table "[get_full_name $port] is not compared on one edge (credit $credit ps)"
        }

        set in_pin_window [window_mark $early_diff $late_diff -$pin_window $pin_window]
        set in_window     [window_mark $early_diff $late_diff $early_limit $late_limit]
        if {$in_window ne "yes"} {
            lappend misses [get_full_name $port]
        }
        lappend rows [list $lane [get_full_name $port] $data_early $data_late $clock_early \
                          $clock_late $credit $early_diff $late_diff $in_pin_window $in_window]
    }
}

# ----------------------------------------------------------------------------
# Lanes against each other
# ----------------------------------------------------------------------------
foreach lane $lanes {
    set data_total  0.0
    set clock_total 0.0
    set count       0
    foreach row $rows {
        lassign $row row_lane port data_early data_late clock_early clock_late
        if {$row_lane == $lane} {
            set data_total  [expr {$data_total + ($data_early + $data_late) / 2.0}]
            set clock_total [expr {$clock_total + ($clock_early + $clock_late) / 2.0}]
            incr count
        }
    }
    set lane_data($lane)  [expr {$data_total / $count}]
    set lane_clock($lane) [expr {$clock_total / $count}]
}

set lane_rows {}
foreach lane $lanes {
    set data_others  0.0
    set clock_others 0.0
    foreach other $lanes {
        if {$other != $lane} {
            set data_others  [expr {$data_others + $lane_data($other) / 3.0}]
            set clock_others [expr {$clock_others + $lane_clock($other) / 3.0}]
        }
    }
    lappend lane_rows [list $lane $lane_data($lane) [expr {$lane_data($lane) - $data_others}] \
                           $lane_clock($lane) [expr {$lane_clock($lane) - $clock_others}]]
}
set data_means  [lsort -real [lmap lane $lanes {set lane_data($lane)}]]
set clock_means [lsort -real [lmap lane $lanes {set lane_clock($lane)}]]
set data_spread  [expr {[lindex $data_means end] - [lindex $data_means 0]}]
set clock_spread [expr {[lindex $clock_means end] - [lindex $clock_means 0]}]
set failures {}
if {[llength $misses]} {
    lappend failures "[llength $misses] bits outside the window, such as [lindex $misses 0]"
}
if {$data_spread > $lane_spread_limit || $clock_spread > $lane_spread_limit} {
    lappend failures [format "lane spread %.1f ps" [expr {max($data_spread, $clock_spread)}]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out_dir [check_setting lane_table CHECK_OUT]
file mkdir $out_dir
set csv_path [file join $out_dir lane_table_$corner.csv]
set rst_path [file join $out_dir lane_table_$corner.rst]

set columns {corner lane port data_early_ps data_late_ps clock_early_ps clock_late_ps
             credit_ps early_minus_clock_ps late_minus_clock_ps within_30_ps within_window}
set csv [open $csv_path w]
puts $csv [join $columns ,]
foreach row $rows {
    lassign $row lane port data_early data_late clock_early clock_late credit early_diff late_diff \
        in_pin_window in_window
    puts $csv [format "%s,%d,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s,%s" $corner $lane $port \
                   $data_early $data_late $clock_early $clock_late $credit $early_diff $late_diff \
                   $in_pin_window $in_window]
}
close $csv

set bit_format "%-4s  %-13s  %9s  %9s  %9s  %9s  %7s  %7s  %7s  %-5s  %-6s"
set rule [format $bit_format ==== ============= ========= ========= ========= ========= ======= \
              ======= ======= ===== ======]
set window_text "\[[format %.0f $early_limit], +[format %.0f $late_limit]\] ps"
set rst [open $rst_path w]
puts $rst ".. Generated by scripts/lane_table.tcl from [file tail $::env(CHECK_DEF)] and\
          [file tail $::env(CHECK_SPEF)]. Do not edit.\n"
puts $rst "Lane bits at [string toupper $corner] in ps, counted from the clk_core edge at its pin,"
puts $rst "with a clk_core period of [format %.3f $core_period] ps in the constraints."
puts $rst "Early is the earliest data less the latest clock, and late the latest data less"
puts $rst "the earliest clock, both with the common clock path credited. The window with"
puts $rst "uncertainty is $window_text.\n"
puts $rst $rule
puts $rst [format $bit_format Lane Port "Data min" "Data max" "Clock min" "Clock max" Credit \
               Early Late "30 ps" Window]
puts $rst $rule
foreach row $rows {
    lassign $row lane port data_early data_late clock_early clock_late credit early_diff late_diff \
        in_pin_window in_window
    puts $rst [string trimright [format $bit_format $lane $port [format %.1f $data_early] \
                   [format %.1f $data_late] [format %.1f $clock_early] [format %.1f $clock_late] \
                   [format %.1f $credit] [format %+.1f $early_diff] [format %+.1f $late_diff] \
                   $in_pin_window $in_window]]
}
puts $rst $rule
puts $rst ""
puts $rst "Lane means at [string toupper $corner] (ps), each against the mean of the other three.\n"
set lane_format "%-4s  %9s  %9s  %9s  %9s"
set lane_rule   [format $lane_format ==== ========= ========= ========= =========]
puts $rst $lane_rule
puts $rst [format $lane_format Lane "Data" "Against" "Clock" "Against"]
puts $rst $lane_rule
foreach row $lane_rows {
    lassign $row lane data data_offset clock clock_offset
    puts $rst [format $lane_format $lane [format %.1f $data] [format %+.1f $data_offset] \
                   [format %.1f $clock] [format %+.1f $clock_offset]]
}
puts $rst $lane_rule
close $rst

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "lane_table: %-4s %-13s %8s %8s %8s %8s %7s %8s %8s  %-6s %s" \
          lane port data_min data_max clk_min clk_max credit early late "30ps" window]
foreach row $rows {
    lassign $row lane port data_early data_late clock_early clock_late credit early_diff late_diff \
        in_pin_window in_window
    puts [format "lane_table: %-4d %-13s %8.1f %8.1f %8.1f %8.1f %7.1f %+8.1f %+8.1f  %-6s %s" \
              $lane $port $data_early $data_late $clock_early $clock_late $credit $early_diff \
              $late_diff $in_pin_window $in_window]
}
foreach row $lane_rows {
    lassign $row lane data data_offset clock clock_offset
    puts [format "lane_table: lane %d mean data %6.1f (%+6.1f against the others), clock %6.1f (%+6.1f)" \
              $lane $data $data_offset $clock $clock_offset]
}
puts [format "lane_table: lane spread data %.1f ps, clock %.1f ps, limit %.0f" \
          $data_spread $clock_spread $lane_spread_limit]
puts "lane_table: window \[[format %.0f $early_limit], +[format %.0f $late_limit]\] ps, pin window [format %.0f $pin_window] ps either side"
puts "lane_table: wrote $csv_path and $rst_path"

if {[llength $failures]} {
    puts "lane_table: FAIL at $corner ([join $failures {, }])"
    exit 1
}
puts "lane_table: PASS at $corner"
