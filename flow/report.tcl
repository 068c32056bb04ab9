# ----------------------------------------------------------------------------
# report.tcl : clock, timing and cell figures of a stage
# ----------------------------------------------------------------------------

proc figure {stage name value} {
    puts [format "%s: %-22s %s" $stage $name $value]
    lappend ::figures $name $value
}

# Arrival of a clock rise at a pin, midway between early and late
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "report: no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Worst slack of each path group, parsed from the end report
proc group_slacks {delay corner} {
    with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner \
        -group_path_count 1 -format end]
    set slacks [dict create]
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {group (\S+)} $line -> name]} {
            set group $name
        } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Flops and SRAMs of each tree, clock gates left out, with their arrival at
# each corner, and the setup skew as the timer reports it.
proc clock_report {stem stage} {
    set table [open $stem.clock.rpt w]
    puts $table [format "%-8s %-8s %-6s %6s %8s %8s %8s %8s" \
        corner clock kind pins first mean last spread]
    foreach corner $::corners {
        foreach clock {clk_core clk_cfg} {
            set times [dict create flop {} sram {}]
            foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {[string match ICG* $cell]} {
                    continue
                }
                set kind [expr {$cell eq $::env(MACRO_MASTER) ? "sram" : "flop"}]
                dict lappend times $kind [arrival $pin $corner $clock]
            }
            dict set times all [concat {*}[dict values $times]]
            foreach kind {flop sram all} {
                set values [dict get $times $kind]
                if {![llength $values]} {
                    continue
                }
                set first [tcl::mathfunc::min {*}$values]
                set last  [tcl::mathfunc::max {*}$values]
                set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $table [format "%-8s %-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner $clock \
                    $kind [llength $values] $first $mean $last [expr {$last - $first}]]
                if {$kind eq "all"} {
                    figure $stage ${clock}_latency_${corner}_ps [format %.1f $last]
                    figure $stage ${clock}_mean_${corner}_ps   [format %.1f $mean]
                    figure $stage ${clock}_spread_${corner}_ps [format %.1f [expr {$last - $first}]]
                }
            }
        }
    }
    puts $table ""
    foreach corner $::corners {
        puts $table "Setup skew at $corner"
        with_output_to_variable skew [list report_clock_skew -scenes $corner -clocks {clk_core clk_cfg}]
        puts $table $skew
    }
    close $table
}

# ----------------------------------------------------------------------------
# Timing, limits and cells
# ----------------------------------------------------------------------------
# Setup at every corner, hold at every corner. The lane ports are listed
# apart. The flow bounds them against clk_core, and their window is judged
# one corner a session.
proc timing_report {stem stage {prefix ""}} {
    # The lane ports hold their own bound in the flow and go apart.
    group_path -name dac_lanes -to [get_ports {dac_data[*] dac_frame[*]}]
    foreach corner $::corners {
        foreach {delay kind} {max setup min hold} {
            set slacks [group_slacks $delay $corner]
            set core {}
            set lanes {}
            dict for {group slack} $slacks {
                if {[string match fwd_clk* $group] || $group eq "dac_lanes"} {
                    lappend lanes $slack
                } else {
                    lappend core $slack
                }
            }
            if {[llength $core]} {
                figure $stage ${prefix}${kind}_wns_${corner}_ps \
                    [format %.1f [tcl::mathfunc::min {*}$core]]
            }
            figure $stage ${prefix}${kind}_tns_${corner}_ps \
                [format %.1f [total_negative_slack -$delay -scene $corner]]
            if {[llength $lanes]} {
                figure $stage ${prefix}lane_${kind}_${corner}_ps \
                    [format %.1f [tcl::mathfunc::min {*}$lanes]]
            }
        }
    }
    if {$prefix ne ""} {
        return
    }
    figure $stage max_slew_violations        [sta::max_slew_violation_count]
    figure $stage max_capacitance_violations [sta::max_capacitance_violation_count]
    figure $stage max_fanout_violations      [sta::max_fanout_violation_count]

    report_checks -path_delay max -group_path_count 5 -format end > $stem.ends.rpt
    report_checks -path_delay min -group_path_count 5 -format end >> $stem.ends.rpt
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > $stem.worst.rpt
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $stem.worst.rpt

    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0
    set slvt  0
    set area  0.0
    set used  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set used [expr {$used + $size}]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    figure $stage cells           $cells
    figure $stage cell_area_um2   [format %.1f $area]
    figure $stage slvt_share      [format %.4f [expr {double($slvt) / $cells}]]
    figure $stage utilization_pct [format %.2f [expr {100 * $used / $core_area}]]
}

# Figures of a stage, one a line, for the run table
proc write_figures {stem} {
    set file [open $stem.rpt w]
    foreach {name value} $::figures {
        puts $file [format "%-28s %s" $name $value]
    }
    close $file
}
