# ----------------------------------------------------------------------------
# abstract_check.tcl : timing model against the flat routed block
# ----------------------------------------------------------------------------

# Tolerance
# The model is written without the driving cell and sees the clock pin as
# a lumped load, and its tables are interpolated, which put the signed-off
# layout's figures within 2.2 ps of the flat timing. A model slack may read
# worse than the flat one by up to pessimism_limit, because the router's
# timer takes a longer delay than sign-off's on some state-dependent arcs
# of complex cells (s_axi_awaddr hold 15.1 ps worse at SS). A worse slack
# hides no miss.
set check_tag       abstract_check
set tolerance       5.0
set pessimism_limit 20.0

proc check_fail {tag message} {
    puts "$tag: FAIL ($message)"
    exit 1
}

proc check_setting {tag name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        check_fail $tag "$name is not set"
    }
    return $::env($name)
}

proc check_file {tag path} {
    if {![file isfile $path]} {
        check_fail $tag "$path is missing"
    }
    return $path
}

proc read_lines {path} {
    set channel [open [check_file abstract_check $path]]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

set side    [check_setting $check_tag ABSTRACT_SIDE]
set out_dir [check_setting $check_tag CHECK_OUT]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Verdict over the corners
# ----------------------------------------------------------------------------
# Each corner's model session leaves a result file. A corner without one
# failed before it could compare.
if {$side eq "verdict"} {
    set reasons {}
    set figures 0
    set worst   0.0
    foreach corner [check_setting $check_tag CHECK_CORNERS] {
        set path [file join $out_dir result_$corner.txt]
        if {![file isfile $path]} {
            lappend reasons "$corner: no result, see the log of its sessions"
            continue
        }
        foreach line [read_lines $path] {
            if {[regexp {^figures (\d+) worst (\S+)$} $line -> count difference]} {
                incr figures $count
                set worst [expr {max($worst, $difference)}]
            } elseif {[regexp {^miss (.*)$} $line -> reason]} {
                lappend reasons "$corner: $reason"
            }
        }
    }
    set corners [join [check_setting $check_tag CHECK_CORNERS] ", "]
    if {[llength $reasons]} {
        set shown [lrange $reasons 0 2]
        if {[llength $reasons] > 3} {
            lappend shown "[expr {[llength $reasons] - 3}] more"
        }
        puts "abstract_check: FAIL ([join $shown {; }])"
        exit 1
    }
    if {$figures == 0} {
        puts "abstract_check: FAIL (no figure was compared)"
        exit 1
    }
    puts [format "abstract_check: PASS (%s: %d figures within tolerance of the flat timing, largest difference %.1f ps)" \
              $corners $figures $worst]
    exit 0
}

# ----------------------------------------------------------------------------
# Port figures, the same on both sides
# ----------------------------------------------------------------------------
# Inputs and outputs timed against a port clock give setup and hold slack.
# Outputs timed against a clock forwarded from an output port give the
# data arrival and the arrival of that clock, both from the clock edge at
# its pin. A bound by set_max_delay is kept apart.
proc ps {time} {
    sta::time_sta_ui $time
}

proc worst_end {direction port delay} {
    set worst ""
    foreach end [find_timing_paths -$direction $port -path_delay $delay] {
        if {[$end is_unconstrained]} {
            continue
        }
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc forwarding_port {clock} {
    foreach source [get_property $clock sources] {
        if {[get_property $source direction] eq "output"} {
            return [get_full_name $source]
        }
    }
    return ""
}

proc port_figures {} {
    set figures [dict create]
    set clock_ends {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach delay {max min} kind {setup hold} {
            set end [worst_end from $port $delay]
            if {$end eq ""} {
                continue
            }
            if {[$end is_path_delay]} {
                dict set figures $name bound_$delay [ps [$end slack]]
            } else {
                dict set figures $name $kind [ps [$end slack]]
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach delay {max min} kind {setup hold} data {data_max data_min} clock {clock_min clock_max} {
            set end [worst_end to $port $delay]
            if {$end eq ""} {
                continue
            }
            set forwarded ""
            if {[$end target_clk] ne "NULL"} {
                set forwarded [forwarding_port [$end target_clk]]
            }
            if {$forwarded ne ""} {
                dict set figures $name $data [ps [$end data_arrival_time]]
                dict set figures $name $clock [ps [$end target_clk_delay]]
                dict set figures $name lane_clock $forwarded
                lappend clock_ends $forwarded $clock [ps [$end target_clk_delay]]
            } elseif {[$end is_path_delay]} {
                dict set figures $name bound_$delay [ps [$end slack]]
            } else {
                dict set figures $name $kind [ps [$end slack]]
            }
        }
    }

    # Forwarded clocks at their own pins, over every bit of the lane
    foreach {port kind time} $clock_ends {
        if {![dict exists $figures $port $kind]} {
            dict set figures $port $kind $time
        } elseif {$kind eq "clock_min"} {
            dict set figures $port $kind [expr {min($time, [dict get $figures $port $kind])}]
        } else {
            dict set figures $port $kind [expr {max($time, [dict get $figures $port $kind])}]
        }
    }
    return $figures
}

set corner [check_setting $check_tag CHECK_CORNER]
set flat_table [file join $out_dir flat_$corner.tsv]
set delay_sdc  [file join $out_dir port_delays_$corner.sdc]

# ----------------------------------------------------------------------------
# Flat routed block
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    source [file join [file dirname [info script]] load_layout.tcl]

    # Port delays from a reference register
    # The functional constraints count the port budgets from the clock at a
    # register near the mean of the tree, which the model does not show.
    # Each such delay is written again from the clock pin, with the
    # register's clock arrival at this corner added in.
    set written [file join $out_dir flat_$corner.sdc]
    write_sdc -no_timestamp $written
    set delays [open $delay_sdc w]
    set referenced 0
    foreach line [read_lines $written] {
        if {![string match *-reference_pin* $line]} {
            continue
        }
        if {![regexp {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{[^\}]+\}\]) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
                  $line -> command value clock options reference port]} {
            check_fail abstract_check "unparsed reference delay in [file tail $written]: $line"
        }
        set side_word [expr {[string match *-min* $options] ? "min" : "max"}]
        set edge_word [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
        set arrival [get_property [get_pins $reference] arrival_${side_word}_$edge_word]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            check_fail abstract_check "no clock arrives at the reference pin $reference"
        }
        if {$command eq "set_input_delay"} {
            set value [expr {$value + $arrival}]
        } else {
            set value [expr {$value - $arrival}]
        }
        set options [string map {"-add_delay " ""} $options]
        puts $delays [format "%s %.4f %s %s%s" $command $value $clock $options $port]
        incr referenced
    }
    close $delays

    set table [open $flat_table w]
    set block [ord::get_db_block]
    set signal_ports 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $table "port\t$name\t[get_property $port direction]"
        incr signal_ports
    }
    dict for {port kinds} [port_figures] {
        dict for {kind value} $kinds {
            puts $table "figure\t$port\t$kind\t$value"
        }
    }
    close $table
    puts "abstract_check: $corner flat timing of $signal_ports signal ports,\
          $referenced port delays from a reference register"
    exit 0
}

# ----------------------------------------------------------------------------
# Wrapper around the model
# ----------------------------------------------------------------------------
if {$side ne "model"} {
    check_fail abstract_check "ABSTRACT_SIDE is $side, not flat, model or verdict"
}
set_thread_count [check_setting $check_tag CHECK_THREADS]
set design [check_setting $check_tag DESIGN_NAME]

set flat_ports   [dict create]
set flat_figures [dict create]
foreach line [read_lines $flat_table] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        port   { dict set flat_ports [lindex $fields 1] [lindex $fields 2] }
        figure { dict set flat_figures {*}[lrange $fields 1 3] }
    }
}
if {![dict size $flat_ports]} {
    check_fail abstract_check "$flat_table lists no port"
}

foreach library [check_setting $check_tag CHECK_LIB_FILES] {
    read_liberty [check_file $check_tag $library]
}
read_liberty [check_file $check_tag [check_setting $check_tag ABSTRACT_LIBERTY]]
read_lef [check_file $check_tag [check_setting $check_tag TECH_LEF]]
foreach lef [check_setting $check_tag SC_LEFS] {
    read_lef [check_file $check_tag $lef]
}
read_lef [check_file $check_tag [check_setting $check_tag ABSTRACT_LEF]]

# Pins of the model and the abstract
set model_cells [get_lib_cells -quiet */$design]
set master [[ord::get_db] findMaster $design]
if {[llength $model_cells] != 1} {
    check_fail abstract_check "the Liberty files hold [llength $model_cells] cells named $design"
}
if {$master eq "NULL"} {
    check_fail abstract_check "the LEF holds no macro $design"
}
set model_pins [dict create]
foreach pin [get_lib_pins -of_objects $model_cells] {
    dict set model_pins [get_name $pin] 1
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

set misses {}
foreach port [dict keys $flat_ports] {
    if {![dict exists $model_pins $port]} {
        lappend misses "$port is missing from the Liberty model"
    }
    if {![dict exists $lef_pins $port]} {
        lappend misses "$port is missing from the LEF"
    }
}
foreach port [dict keys $lef_pins] {
    if {![dict exists $flat_ports $port]} {
        lappend misses "the LEF has a pin $port that the block lacks"
    }
}

# Wrapper netlist
# The wrapper has the pins of the LEF as its ports, each wired straight
# to the same pin of the block.
set widths [dict create]
foreach {name direction} $lef_pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        set range [expr {[dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : {}}]
        dict set widths $base [list $direction [lappend range $bit]]
    } else {
        dict set widths $name [list $direction {}]
    }
}
set wrapper [file join $out_dir ${design}_wrapper.v]
set netlist [open $wrapper w]
puts $netlist "module ${design}_wrapper ([join [lsort [dict keys $widths]] {, }]);"
foreach name [lsort [dict keys $widths]] {
    lassign [dict get $widths $name] direction bits
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $netlist "  $direction $range$name;"
}
puts $netlist "  $design u_block ([join [lmap name [lsort [dict keys $widths]] {format .%s(%s) $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist

read_verilog $wrapper
link_design ${design}_wrapper

# Constraints
# The same constraints as the flat block, in the role of this corner, then
# the port delays counted from the clock pin.
set corner_roles {ss slow ff fast}
set ::SIGNOFF_ROLE [dict get $corner_roles $corner]
set ::clock_tree_built 1
read_sdc [check_file $check_tag [check_setting $check_tag SDC_FILE]]
read_sdc [check_file $check_tag $delay_sdc]

set model_figures [port_figures]

# ----------------------------------------------------------------------------
# Lane table
# ----------------------------------------------------------------------------
# The table credits the common clock path of each bit and its lane clock,
# which a model can't do, because data and clock leave it by separate arcs.
# Data minus clock is taken from the model's arrivals with the table's
# credit added, and the flat arrivals must be the table's own.
set lane_rows [dict create]
set lane_table [check_setting $check_tag LANE_TABLE]
foreach line [read_lines $lane_table] {
    if {[regexp {^\d+\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+([-+][0-9.]+)\s+([-+][0-9.]+)\s} \
             $line -> port data_min data_max clock_min clock_max credit early late]} {
        dict set lane_rows $port [list $data_min $data_max $clock_min $clock_max $credit $early $late]
    }
}
if {![dict size $lane_rows]} {
    check_fail abstract_check "$lane_table holds no lane bit"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set compared {}
set unmodelled {}
dict for {port kinds} $flat_figures {
    dict for {kind flat} $kinds {
        if {$kind eq "lane_clock"} {
            continue
        }
        if {![dict exists $model_figures $port $kind]} {
            if {[string match bound_* $kind]} {
                lappend unmodelled [list $port $kind $flat "none"]
            } else {
                lappend misses "$port $kind is missing from the model"
            }
            continue
        }
        set model [dict get $model_figures $port $kind]
        if {[string match bound_* $kind]} {
            lappend unmodelled [list $port $kind $flat $model]
        } else {
            lappend compared [list $port $kind $flat $model]
        }
    }
}
dict for {port kinds} $model_figures {
    dict for {kind model} $kinds {
        if {$kind ne "lane_clock" && ![dict exists $flat_figures $port $kind]} {
            lappend misses "$port $kind is in the model only"
        }
    }
}

foreach {port row} $lane_rows {
    lassign $row data_min data_max clock_min clock_max credit early late
    foreach kind {data_min data_max clock_min clock_max} table_value [list $data_min $data_max $clock_min $clock_max] {
        if {![dict exists $flat_figures $port $kind]} {
            lappend misses "the lane table lists $port, which has no $kind in the flat timing"
            continue
        }
        if {abs([dict get $flat_figures $port $kind] - $table_value) > 0.06} {
            lappend misses "the lane table is not of this layout ($port $kind)"
        }
    }
    if {![dict exists $model_figures $port data_min] || ![dict exists $model_figures $port clock_max]} {
        continue
    }
    set model_early [expr {[dict get $model_figures $port data_min] - \
                           [dict get $model_figures $port clock_max] + $credit}]
    set model_late  [expr {[dict get $model_figures $port data_max] - \
                           [dict get $model_figures $port clock_min] - $credit}]
    lappend compared [list $port early_minus_clock $early $model_early]
    lappend compared [list $port late_minus_clock $late $model_late]
}
foreach port [dict keys $flat_figures] {
    if {[dict exists $flat_figures $port lane_clock] && ![dict exists $lane_rows $port]} {
        lappend misses "$port is missing from the lane table"
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set worst 0.0
set groups [dict create]
set report [open [file join $out_dir abstract_check_$corner.rpt] w]
puts $report [format "%-18s %-18s %9s %9s %7s  %s" Port Figure Flat Model Diff Verdict]
foreach row [lsort -index 0 -dictionary $compared] {
    lassign $row port kind flat model
    set difference [expr {$model - $flat}]
    if {$kind in {setup hold}} {
        set inside [expr {$difference <= $tolerance && $difference >= -$pessimism_limit}]
    } else {
        set inside [expr {abs($difference) <= $tolerance}]
    }
    puts $report [format "%-18s %-18s %9.1f %9.1f %+7.1f  %s" $port $kind $flat $model $difference \
                      [expr {$inside ? "ok" : "OUTSIDE"}]]
    if {!$inside} {
        lappend misses [format "%s %s off by %+.1f ps" $port $kind $difference]
    }
    set worst [expr {max($worst, abs($difference))}]
    set group [list [regsub {\[[0-9]+\]$} $port {[*]}] $kind]
    dict lappend groups $group $difference
}
foreach row $unmodelled {
    lassign $row port kind flat model
    if {[string is double -strict $model]} {
        set model [format %.1f $model]
    }
    puts $report [format "%-18s %-18s %9.1f %9s %7s  %s" $port $kind $flat $model "" "not in the model"]
}
close $report

foreach group [lsort -dictionary [dict keys $groups]] {
    set values [dict get $groups $group]
    puts [format "abstract_check: %s %-16s %-18s %3d  diff %+6.1f to %+6.1f ps" $corner {*}$group \
              [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Bounds that ignore clock latency
# A model folds the block's clock latency into its setup arcs, so a bound
# by set_max_delay -ignore_clock_latency can't be carried. These ports are
# timed flat only, and the chip bounds its own path up to the pin.
set bound_ports [lsort -unique [lmap row $unmodelled {regsub {\[[0-9]+\]$} [lindex $row 0] {[*]}}]]
if {[llength $bound_ports]} {
    set worst_bound [tcl::mathfunc::min {*}[lmap row $unmodelled {lindex $row 2}]]
    puts [format "abstract_check: %s not in the model: %s, set_max_delay timed flat only (worst slack %.1f ps)" \
              $corner [join $bound_ports {, }] $worst_bound]
}
set credits [lmap {port row} $lane_rows {lindex $row 4}]
puts [format "abstract_check: %s not in the model: common clock credit of the lane bits, %.1f to %.1f ps, taken from the lane table" \
          $corner [tcl::mathfunc::min {*}$credits] [tcl::mathfunc::max {*}$credits]]

foreach miss $misses {
    puts "abstract_check: $corner miss: $miss"
}
set result [open [file join $out_dir result_$corner.txt] w]
puts $result [format "figures %d worst %.2f" [llength $compared] $worst]
foreach miss $misses {
    puts $result "miss $miss"
}
close $result
puts [format "abstract_check: %s %d figures compared, worst difference %.1f ps, %d misses" \
          $corner [llength $compared] $worst [llength $misses]]
exit [expr {[llength $misses] ? 1 : 0}]
