# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion at one corner
# ----------------------------------------------------------------------------

set check_tag clock_report
source [file join [file dirname [info script]] load_layout.tcl]

set skew_limit      60.0
set insertion_limit 380.0
set cfg_match_limit 30.0
set macro_slew_limit 227.0

proc arrival_of {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        check_fail clock_report "no clock arrives at [get_full_name $pin]"
    }
    return $arrival
}

proc spread {values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

proc print_spread {label count values} {
    lassign [spread $values] low mean high
    puts [format "clock_report: %-22s %5d  arrival min %6.1f  mean %6.1f  max %6.1f ps" \
              $label $count $low $mean $high]
}

proc verdict {value limit} {
    expr {$value <= $limit ? "PASS" : "FAIL"}
}

# Tree drivers from the sinks up to the port
# The walk passes buffers, inverters and clock gates by their clock pins.
proc clock_drivers {sinks} {
    set drivers  [dict create]
    set frontier $sinks
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                check_fail clock_report "[get_full_name $pin] is not connected"
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set name [plain_name $driver]
                if {[dict exists $drivers $name]} {
                    continue
                }
                dict set drivers $name 1
                set cell [get_cells -of_objects $driver]
                foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                    if {[llength [get_property $input clocks]]} {
                        lappend next $input
                    }
                }
            }
        }
        set frontier $next
    }
    return $drivers
}

# ----------------------------------------------------------------------------
# Period
# ----------------------------------------------------------------------------
set core_clock [get_clocks -quiet clk_core]
if {$core_clock eq ""} {
    check_fail clock_report "the constraints define no clk_core"
}
set period [get_property $core_clock period]
puts [format "clock_report: %-22s        %.3f ps, from the constraints" "clk_core period" $period]

# ----------------------------------------------------------------------------
# Capture macros and their read registers
# ----------------------------------------------------------------------------
# The read registers of a macro are the flops whose D comes from its rd_out
# through logic only. The walk stops at registers and macros.
set macro_master  [check_setting clock_report MACRO_MASTER]
set capture_match [check_setting clock_report MACRO_CAPTURE]
set lead_limit    [check_setting clock_report CLOCK_CAPTURE_LEAD_MIN]
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [plain_name $cell] 1
}

proc pin_named {cell name} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    check_fail clock_report "[plain_name $cell] has no pin $name"
}

proc read_registers {macro} {
    set found [dict create]
    set seen  [dict create]
    set queue [get_pins -quiet -of_objects $macro -filter "direction == output"]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [plain_name $net]]} {
            continue
        }
        dict set seen [plain_name $net] 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [plain_name $cell]
            if {[dict exists $::register_cells $name]} {
                if {[get_property $load lib_pin_name] eq "D"} {
                    dict set found $name $cell
                }
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend queue $output
            }
        }
    }
    dict values $found
}

set captures [dict create]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"] {
    if {![string match $capture_match [plain_name $macro]]} {
        continue
    }
    set registers [read_registers $macro]
    if {![llength $registers]} {
        check_fail clock_report "no register reads rd_out of [plain_name $macro]"
    }
    dict set captures [plain_name $macro] [list $macro $registers]
}
if {![dict size $captures]} {
    check_fail clock_report "no capture macro matches $capture_match"
}

# Read paths with the derates of the constraints, before they are taken off
set read_slacks [dict create]
dict for {macro entry} $captures {
    lassign $entry cell registers
    set clock_pin [pin_named $cell clk]
    set ends [lmap register $registers {pin_named $register D}]
    foreach {kind delay} {setup max hold min} {
        set path [find_timing_paths -from $clock_pin -to $ends -path_delay $delay]
        if {![llength $path]} {
            check_fail clock_report "no $kind path from $macro to its read registers"
        }
        dict set read_slacks $macro $kind [get_property [lindex $path 0] slack]
    }
}

# ----------------------------------------------------------------------------
# Measurement basis
# ----------------------------------------------------------------------------
# The tree is measured as built, so the OCV derates of the constraints, which
# belong to the timing checks, are taken off here. Arrivals count from the
# clock edge at the clk_core and clk_cfg pins and include the external driver.
unset_timing_derate
set failures {}

# ----------------------------------------------------------------------------
# clk_core sinks
# ----------------------------------------------------------------------------
set core_pins    [all_registers -clock clk_core -clock_pins]
set flop_pins    {}
set sram_pins    {}
foreach pin $core_pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
        lappend sram_pins $pin
    } else {
        lappend flop_pins $pin
    }
}
set sram_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro_master"]]
if {![llength $flop_pins]} {
    check_fail clock_report "no register is clocked by clk_core"
}
if {[llength $sram_pins] != $sram_count} {
    check_fail clock_report "[llength $sram_pins] of $sram_count SRAM clock pins are on clk_core"
}

# Parasitics on every tree net
set clock_ports [get_ports {clk_core clk_cfg}]
set cfg_pins    [all_registers -clock clk_cfg -clock_pins]
set tree        [clock_drivers [concat $core_pins $cfg_pins]]
foreach name [concat [dict keys $tree] [lmap port $clock_ports {plain_name $port}]] {
    if {[dict exists $missing_parasitics $name]} {
        check_fail clock_report "the parasitics leave out the clock net driven by $name"
    }
}
puts [format "clock_report: %-22s %5d  drivers, all annotated" "clock tree" [dict size $tree]]

# ----------------------------------------------------------------------------
# clk_core skew and insertion
# ----------------------------------------------------------------------------
set arrivals [dict create]
foreach pin $core_pins {
    dict set arrivals [get_full_name $pin] [arrival_of $pin]
}
set flop_arrivals [lmap pin $flop_pins {dict get $arrivals [get_full_name $pin]}]
set sram_arrivals [lmap pin $sram_pins {dict get $arrivals [get_full_name $pin]}]
set core_arrivals [dict values $arrivals]

print_spread "clk_core flops" [llength $flop_pins] $flop_arrivals
if {[llength $sram_pins]} {
    print_spread "clk_core SRAMs" [llength $sram_pins] $sram_arrivals
}
print_spread "clk_core all sinks" [llength $core_pins] $core_arrivals

set ordered [lsort -real -stride 2 -index 1 $arrivals]
puts "clock_report:   earliest [lindex $ordered 0] [format %.1f [lindex $ordered 1]] ps,\
      latest [lindex $ordered end-1] [format %.1f [lindex $ordered end]] ps"

lassign [spread $core_arrivals] core_low core_mean core_high
lassign [spread $flop_arrivals] flop_low flop_mean flop_high
set skew      [expr {$core_high - $core_low}]
set flop_skew [expr {$flop_high - $flop_low}]
puts [format "clock_report: %-22s        flops %5.1f ps" "clk_core skew" $flop_skew]
if {[llength $sram_pins]} {
    lassign [spread $sram_arrivals] sram_low sram_mean sram_high
    puts [format "clock_report: %-22s        SRAMs from %+6.1f to %+6.1f ps of the flop mean" \
              "" [expr {$sram_low - $flop_mean}] [expr {$sram_high - $flop_mean}]]
}
puts [format "clock_report: %-22s        all sinks %5.1f ps, limit %5.1f  %s" \
          "" $skew $skew_limit [verdict $skew $skew_limit]]
if {$skew > $skew_limit} {
    lappend failures "clk_core skew"
}

puts [format "clock_report: %-22s        %5.1f ps, limit %5.1f  %s" \
          "clk_core insertion" $core_high $insertion_limit [verdict $core_high $insertion_limit]]
if {$core_high > $insertion_limit} {
    lappend failures "clk_core insertion"
}

# ----------------------------------------------------------------------------
# SRAM clock pin transition
# ----------------------------------------------------------------------------
# Each macro pin is driven by its own gate, and the view's tables end at the
# pin's maximum transition.
set sram_slews {}
foreach pin $sram_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        check_fail clock_report "no transition at [get_full_name $pin]"
    }
    lappend sram_slews [list [get_full_name $pin] $slew]
}
set worst_slew [lindex [lsort -real -index 1 $sram_slews] end]
puts [format "clock_report: %-22s %5d  max %5.1f ps at %s, limit %5.1f  %s" \
          "SRAM clock transition" [llength $sram_slews] [lindex $worst_slew 1] \
          [lindex $worst_slew 0] $macro_slew_limit [verdict [lindex $worst_slew 1] $macro_slew_limit]]
if {[lindex $worst_slew 1] > $macro_slew_limit} {
    lappend failures "SRAM clock transition"
}

# ----------------------------------------------------------------------------
# Capture macro lead
# ----------------------------------------------------------------------------
# Each capture macro's clock pin must arrive ahead of the mean of its read
# registers by the least lead at SS. FF is reported with the read hold.
puts [format "clock_report: %-34s %8s %9s %6s %8s %8s" \
          "capture macro" "clock" "registers" "lead" "setup" "hold"]
set least {}
foreach macro [lsort -dictionary [dict keys $captures]] {
    lassign [dict get $captures $macro] cell registers
    set clock [arrival_of [pin_named $cell clk]]
    set mean  [lindex [spread [lmap register $registers {arrival_of [pin_named $register CLK]}]] 1]
    set lead  [expr {$mean - $clock}]
    puts [format "clock_report: %-34s %8.1f %9.1f %6.1f %8.1f %8.1f  %d registers" \
              $macro $clock $mean $lead [dict get $read_slacks $macro setup] \
              [dict get $read_slacks $macro hold] [llength $registers]]
    if {$least eq "" || $lead < [lindex $least 1]} {
        set least [list $macro $lead]
    }
}
lassign $least least_macro least_lead
if {$corner eq "ss"} {
    puts [format "clock_report: %-22s        least %5.1f ps at %s, %.1f%% of the period, limit %5.1f  %s" \
              "capture lead" $least_lead $least_macro [expr {100.0 * $least_lead / $period}] \
              $lead_limit [verdict $lead_limit $least_lead]]
    if {$least_lead < $lead_limit} {
        lappend failures "capture lead"
    }
} else {
    puts [format "clock_report: %-22s        least %5.1f ps at %s, %.1f%% of the period, limit at SS only" \
              "capture lead" $least_lead $least_macro [expr {100.0 * $least_lead / $period}]]
}

# ----------------------------------------------------------------------------
# clk_cfg against clk_core
# ----------------------------------------------------------------------------
if {![llength $cfg_pins]} {
    check_fail clock_report "no register is clocked by clk_cfg"
}
set cfg_arrivals [lmap pin $cfg_pins {arrival_of $pin}]
print_spread "clk_cfg flops" [llength $cfg_pins] $cfg_arrivals
lassign [spread $cfg_arrivals] cfg_low cfg_mean cfg_high
set cfg_offset [expr {$cfg_mean - $core_mean}]
puts [format "clock_report: %-22s        mean %+6.1f ps from clk_core, max %+6.1f, limit %4.1f  %s" \
          "clk_cfg insertion" $cfg_offset [expr {$cfg_high - $core_high}] $cfg_match_limit \
          [verdict [expr {abs($cfg_offset)}] $cfg_match_limit]]
if {abs($cfg_offset) > $cfg_match_limit} {
    lappend failures "clk_cfg insertion"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures]} {
    puts "clock_report: FAIL at $corner ([join $failures {, }])"
    exit 1
}
puts "clock_report: PASS at $corner"
