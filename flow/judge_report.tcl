# ----------------------------------------------------------------------------
# judge_report.tcl : placed setup slack by unit with tree margin
# ----------------------------------------------------------------------------

# The margin is added to each setup uncertainty that the constraints set,
# so every call is kept as the constraints make it.
rename ::set_clock_uncertainty ::constraints_uncertainty
proc ::set_clock_uncertainty {args} {
    lappend ::uncertainty_calls $args
    ::constraints_uncertainty {*}$args
}
set ::uncertainty_calls {}

source $::env(FLOW_DIR)/setup.tcl
source $::env(PLAIN_TIMING_HOOK)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(JUDGE_REPORT)
set base   [file rootname $report]
set margin $::env(JUDGE_UNCERTAINTY)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells      0
set flops      0
set slvt       0
set area       0.0
set slvt_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        incr flops
    }
}

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------
# Every setup endpoint with its slack, read from the end report. An endpoint
# timed in several path groups keeps its worst slack.
proc endpoint_slacks {ends_file} {
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format end > $ends_file
    set slacks [dict create]
    set channel [open $ends_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} \
                $line -> name required arrival slack]} {
            set name [string trimleft $name "\\"]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        }
    }
    close $channel
    if {[dict size $slacks] == 0} {
        puts "judge: FAIL no endpoint read from $ends_file"
        exit 1
    }
    return $slacks
}

# Units by the first name of the endpoint's instance, ports apart
proc unit_of {name} {
    if {[string first / $name] < 0} {
        return ports
    }
    regexp {^([A-Za-z_0-9]+)} $name -> unit
    if {[string match spare_* $unit]} {
        return spares
    }
    return $unit
}

# Worst slack, worst endpoint, failing count and TNS of each unit
proc unit_summary {slacks} {
    set summary [dict create]
    dict for {name slack} $slacks {
        set unit [unit_of $name]
        if {![dict exists $summary $unit]} {
            dict set summary $unit [dict create count 0 failing 0 tns 0.0 worst 1e9 end {}]
        }
        set entry [dict get $summary $unit]
        dict incr entry count
        if {$slack < [dict get $entry worst]} {
            dict set entry worst $slack
            dict set entry end $name
        }
        if {$slack < 0} {
            dict incr entry failing
            dict set entry tns [expr {[dict get $entry tns] + $slack}]
        }
        dict set summary $unit $entry
    }
    return $summary
}

proc write_units {stream title summary} {
    puts $stream ""
    puts $stream $title
    puts $stream [format "%-14s %9s %9s %11s %10s  %s" Unit Endpoints Failing "TNS (ps)" "Worst" "Worst endpoint"]
    foreach unit [lsort [dict keys $summary]] {
        set entry [dict get $summary $unit]
        puts $stream [format "%-14s %9d %9d %11.1f %10.1f  %s" $unit [dict get $entry count] \
            [dict get $entry failing] [dict get $entry tns] [dict get $entry worst] [dict get $entry end]]
    }
}

proc totals {slacks} {
    set worst 1e9
    set failing 0
    set tns 0.0
    dict for {name slack} $slacks {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    return [list $worst $tns $failing]
}

# Constraints alone
set plain_slacks  [endpoint_slacks $base.plain_ends.rpt]
set plain_summary [unit_summary $plain_slacks]

# Constraints with the margin
foreach call $::uncertainty_calls {
    set position [lsearch -exact $call -setup]
    if {$position < 0} {
        continue
    }
    set value [lindex $call [expr {$position + 1}]]
    ::constraints_uncertainty {*}[lreplace $call [expr {$position + 1}] [expr {$position + 1}] \
        [expr {$value + $margin}]]
}
set slacks  [endpoint_slacks $base.ends.rpt]
set summary [unit_summary $slacks]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
lassign [totals $plain_slacks] plain_worst plain_tns plain_failing
lassign [totals $slacks] worst tns failing

set out [open $report w]
puts $out "Placement   $::env(ODB_IN)"
puts $out "Corner      slow, ideal clocks, constraints with $margin ps more setup uncertainty"
puts $out ""
foreach {label value} [list \
        cells                 $cells \
        flops                 $flops \
        cell_area_um2         [format %.1f $area] \
        slvt_cells            $slvt \
        slvt_share            [format %.4f [expr {double($slvt) / $cells}]] \
        slvt_area_um2         [format %.1f $slvt_area] \
        endpoints             [dict size $slacks] \
        plain_wns_ps          [format %.1f $plain_worst] \
        plain_tns_ps          [format %.1f $plain_tns] \
        plain_failing         $plain_failing \
        margin_wns_ps         [format %.1f $worst] \
        margin_tns_ps         [format %.1f $tns] \
        margin_failing        $failing] {
    puts $out [format "%-22s %s" $label $value]
    puts "judge: [format "%-22s %s" $label $value]"
}
write_units $out "Units, constraints alone" $plain_summary
write_units $out "Units, with $margin ps more uncertainty" $summary
close $out

foreach unit [lsort [dict keys $summary]] {
    puts "judge: [format "%-12s plain %8.1f   margin %8.1f  failing %5d" $unit \
        [dict get $plain_summary $unit worst] [dict get $summary $unit worst] \
        [dict get $summary $unit failing]]"
}

# Failing endpoints with the margin, worst first
set stream [open $base.failing.rpt w]
foreach {name slack} [lsort -real -stride 2 -index 1 $slacks] {
    if {$slack < 0} {
        puts $stream [format "%-12s %8.1f  %s" [unit_of $name] $slack $name]
    }
}
close $stream

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path of each failing unit with the margin
set fields {-fields {slew cap fanout} -digits 1}
set paths $base.paths.rpt
set stream [open $paths w]
puts $stream "# Worst path of each failing unit, $margin ps more uncertainty"
close $stream
foreach unit [lsort [dict keys $summary]] {
    if {[dict get $summary $unit failing] == 0} {
        continue
    }
    set name [dict get $summary $unit end]
    set stream [open $paths a]
    puts $stream "\n# Unit $unit, endpoint $name"
    close $stream
    if {$unit eq "ports"} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        puts "judge: FAIL endpoint $name not found"
        exit 1
    }
    report_checks -path_delay max -to $object {*}$fields >> $paths
}

# ----------------------------------------------------------------------------
# SRAM paths and ports
# ----------------------------------------------------------------------------
proc worst_of {selection} {
    set slack 1e9
    set end   none
    foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 1] {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set end   [get_full_name [get_property $path endpoint]]
        }
    }
    return [list $slack $end]
}

set srams [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *]
set capture_srams [list]
foreach sram $srams {
    if {[string match u_capture* [get_full_name $sram]]} {
        lappend capture_srams $sram
    }
}
if {![llength $capture_srams]} {
    puts "judge: FAIL no capture SRAM found"
    exit 1
}
set sram_outputs    [get_pins -quiet -of_objects $srams -filter "direction == output"]
set sram_inputs     [get_pins -quiet -of_objects $srams -filter "direction == input && is_clock == 0"]
set capture_outputs [get_pins -quiet -of_objects $capture_srams -filter "direction == output"]
set capture_clocks  [get_pins -quiet -of_objects $capture_srams -filter "is_clock == 1"]

set groups [list \
    "Capture reads"        [list -from $capture_outputs] \
    "SRAM reads"           [list -from $sram_outputs] \
    "SRAM writes"          [list -to $sram_inputs] \
    "West inputs"          [list -from [get_ports {in_data[*] in_valid in_frame}]] \
    "AXI inputs"           [list -from [get_ports {s_axi_*}]] \
    "AXI outputs"          [list -to [get_ports {s_axi_*}]] \
    "Lane outputs"         [list -to [get_ports {dac_data[*] dac_frame[*]}]]]
set stream [open $report a]
puts $stream ""
puts $stream "Paths, with $margin ps more uncertainty"
puts $stream [format "%-34s %10s  %s" Group "Worst" "Endpoint"]
close $stream
foreach {label selection} $groups {
    lassign [worst_of $selection] slack end
    if {$end eq "none"} {
        puts "judge: FAIL no path for $label"
        exit 1
    }
    set stream [open $paths a]
    puts $stream "\n# $label"
    close $stream
    report_checks -path_delay max {*}$selection -group_path_count 1 {*}$fields >> $paths
    set stream [open $report a]
    puts $stream [format "%-34s %10.1f  %s" $label $slack $end]
    close $stream
    puts "judge: [format "%-34s %.1f ps at %s" $label $slack $end]"
}

# ----------------------------------------------------------------------------
# Capture read register
# ----------------------------------------------------------------------------
# Worst setup path into the read register's data pins by kind of start
# point. The macro clock pins and the read selects start the two-cycle
# path of the constraints, and the valid chain gives the one-cycle load
# enable.
set read_ends [get_pins -quiet {u_capture.select_data_q*/D}]
if {[llength $read_ends] != 32} {
    puts "judge: FAIL [llength $read_ends] data pins of u_capture.select_data_q, not 32"
    exit 1
}
set read_classes [list \
    "macro clock pins" $capture_clocks \
    "select registers" [get_pins -quiet {u_capture.read_half_q*/CLK u_capture.read_macro_q*/CLK}] \
    "valid chain"      [get_pins -quiet {u_capture.*valid_q*/CLK}]]
foreach {class starts} $read_classes {
    set label "Capture read, $class"
    if {![llength $starts]} {
        puts "judge: FAIL no start point for $label"
        exit 1
    }
    lassign [worst_of [list -from $starts -to $read_ends]] slack end
    if {$end eq "none"} {
        puts "judge: FAIL no path for $label"
        exit 1
    }
    set stream [open $paths a]
    puts $stream "\n# $label"
    close $stream
    report_checks -path_delay max -from $starts -to $read_ends -group_path_count 1 {*}$fields >> $paths
    set stream [open $report a]
    puts $stream [format "%-34s %10.1f  %s" $label $slack $end]
    close $stream
    puts "judge: [format "%-34s %.1f ps at %s" $label $slack $end]"
}
