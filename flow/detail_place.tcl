# ----------------------------------------------------------------------------
# detail_place.tcl : design repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# Sign-off asks for a buffer at every port that switches.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report_file $::env(REPORT_DIR)/2_place

report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $report_file.ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_file.worst.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file.drv.rpt

# Cell mix
set cells 0
set flops 0
set slvt  0
set area  0.0
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# The scan enable must reach its flops through a tree of buffers.
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set enable_loads [llength [$enable_net getITerms]]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Static drop at the slow corner, with the default activity and the SRAM
# power of its Liberty view
proc worst_drop {net volts file} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -voltage_file $file
    set channel [open $file]
    gets $channel
    set drop 0.0
    while {[gets $channel line] >= 0} {
        set drop [expr {max($drop, abs($volts - [lindex [split $line ,] end]))}]
    }
    close $channel
    return $drop
}
set supply   $::env(IR_SUPPLY_VOLTAGE)
set vdd_drop [expr {100 * [worst_drop VDD $supply $report_file.vdd.csv] / $supply}]
set vss_drop [expr {100 * [worst_drop VSS 0 $report_file.vss.csv] / $supply}]

set summary [open $report_file.rpt w]
foreach {name value} [list \
        cells           $cells \
        cell_area_um2   [format %.1f $area] \
        flops           $flops \
        slvt_share      [format %.4f [expr {double($slvt) / $cells}]] \
        utilization_pct [format %.2f [expr {100 * $used / $core_area}]] \
        scan_en_loads   $enable_loads \
        setup_wns_ps    [format %.1f [worst_slack -max]] \
        setup_tns_ps    [format %.1f [total_negative_slack -max]] \
        vdd_drop_pct    [format %.2f $vdd_drop] \
        vss_drop_pct    [format %.2f $vss_drop]] {
    puts $summary [format "%-18s %s" $name $value]
    puts "place: [format "%-18s %s" $name $value]"
}
close $summary

if {$::env(PLACE_REPORT_HOOK) ne ""} {
    source $::env(PLACE_REPORT_HOOK)
}

write_def $::env(PLACED_DEF)
write_db $::env(ODB_OUT)
