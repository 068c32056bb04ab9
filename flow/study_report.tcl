# ----------------------------------------------------------------------------
# study_report.tcl : placed timing at SS by unit, ports and SRAMs
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(PLAIN_TIMING_HOOK)

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(STUDY_REPORT)
set paths  [file rootname $report].paths.rpt

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set cells      0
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
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# Every setup endpoint with its slack, read from the end report. An endpoint
# timed in several path groups keeps its worst slack.
set ends_file [file rootname $report].ends.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format end > $ends_file

set slacks [dict create]
set channel [open $ends_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> name required arrival slack]} {
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
}
close $channel
if {[dict size $slacks] == 0} {
    puts "study: FAIL no endpoint read from $ends_file"
    exit 1
}

# Units by the first name of the endpoint's instance, ports apart
proc value_or {values key fallback} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $fallback
}

proc unit_of {name} {
    set name [string trimleft $name "\\"]
    if {[string first / $name] < 0} {
        return ports
    }
    regexp {^([A-Za-z_0-9]+)} $name -> unit
    if {[string match spare_* $unit]} {
        return spares
    }
    return $unit
}

set unit_worst [dict create]
set unit_end   [dict create]
set unit_fail  [dict create]
set unit_tns   [dict create]
set unit_count [dict create]
set worst 1e9
set failing 0
set tns 0.0
dict for {name slack} $slacks {
    set unit [unit_of $name]
    dict incr unit_count $unit
    if {![dict exists $unit_worst $unit] || $slack < [dict get $unit_worst $unit]} {
        dict set unit_worst $unit $slack
        dict set unit_end $unit $name
    }
    if {$slack < 0} {
        dict incr unit_fail $unit
        dict set unit_tns $unit [expr {[value_or $unit_tns $unit 0.0] + $slack}]
        incr failing
        set tns [expr {$tns + $slack}]
    }
    set worst [expr {min($worst, $slack)}]
}

# Slack histogram in 25 ps bins
set bin_width 25.0
set bins [dict create]
dict for {name slack} $slacks {
    set low [expr {$bin_width * floor($slack / $bin_width)}]
    dict incr bins [format %.0f $low]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set out [open $report w]
puts $out "Placement   $::env(ODB_IN)"
puts $out "Corner      slow, constraints alone"
puts $out ""
foreach {label value} [list \
        cells            $cells \
        cell_area_um2    [format %.1f $area] \
        slvt_cells       $slvt \
        slvt_share       [format %.4f [expr {double($slvt) / $cells}]] \
        slvt_area_um2    [format %.1f $slvt_area] \
        endpoints        [dict size $slacks] \
        failing          $failing \
        setup_wns_ps     [format %.1f $worst] \
        setup_tns_ps     [format %.1f $tns]] {
    puts $out [format "%-18s %s" $label $value]
    puts "study: [format "%-18s %s" $label $value]"
}

puts $out ""
puts $out [format "%-14s %9s %9s %11s %10s  %s" Unit Endpoints Failing "TNS (ps)" "Worst" "Worst endpoint"]
foreach unit [lsort [dict keys $unit_count]] {
    puts $out [format "%-14s %9d %9d %11.1f %10.1f  %s" $unit [dict get $unit_count $unit] \
        [value_or $unit_fail $unit 0] [value_or $unit_tns $unit 0.0] \
        [dict get $unit_worst $unit] [dict get $unit_end $unit]]
}

puts $out ""
puts $out [format "%-20s %9s" "Slack bin (ps)" Endpoints]
foreach low [lsort -integer [dict keys $bins]] {
    puts $out [format "%-20s %9d" "\[$low, [expr {$low + 25}])" [dict get $bins $low]]
}
close $out

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# The worst path of each unit, then the SRAM reads and writes and the ports.
set fields {-fields {slew cap fanout} -digits 1}
set stream [open $paths w]
puts $stream "# Worst path of each unit"
close $stream
foreach unit [lsort [dict keys $unit_end]] {
    set name [string trimleft [dict get $unit_end $unit] "\\"]
    set stream [open $paths a]
    puts $stream "\n# Unit $unit, endpoint $name"
    close $stream
    if {$unit eq "ports"} {
        set object [get_ports -quiet $name]
    } else {
        set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
        puts "study: FAIL endpoint $name not found"
        exit 1
    }
    report_checks -path_delay max -to $object {*}$fields >> $paths
}

set srams [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *]
if {![llength $srams]} {
    puts "study: FAIL no SRAM found"
    exit 1
}
set sram_outputs [get_pins -quiet -of_objects $srams -filter "direction == output"]
set sram_inputs  [get_pins -quiet -of_objects $srams -filter "direction == input && is_clock == 0"]

set groups [list \
    "SRAM reads"           [list -from $sram_outputs] \
    "SRAM writes"          [list -to $sram_inputs] \
    "West inputs"          [list -from [get_ports {in_data[*] in_valid in_frame}]] \
    "AXI inputs"           [list -from [get_ports {s_axi_*}]] \
    "AXI outputs"          [list -to [get_ports {s_axi_*}]] \
    "Lane outputs"         [list -to [get_ports {dac_data[*] dac_frame[*]}]]]
set stream [open $report a]
puts $stream ""
puts $stream [format "%-14s %10s  %s" Group "Worst" "Endpoint"]
close $stream
foreach {label selection} $groups {
    set stream [open $paths a]
    puts $stream "\n# $label"
    close $stream
    report_checks -path_delay max {*}$selection -group_path_count 3 -endpoint_path_count 1 \
        {*}$fields >> $paths
    set slack 1e9
    set end   none
    foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 1] {
        if {[get_property $path slack] < $slack} {
            set slack [get_property $path slack]
            set end   [get_full_name [get_property $path endpoint]]
        }
    }
    if {$end eq "none"} {
        puts "study: FAIL no path for $label"
        exit 1
    }
    set stream [open $report a]
    puts $stream [format "%-14s %10.1f  %s" $label $slack $end]
    close $stream
    puts "study: [format "%-18s %.1f ps at %s" $label $slack $end]"
}
