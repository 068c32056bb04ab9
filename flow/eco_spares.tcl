# ----------------------------------------------------------------------------
# eco_spares.tcl : metal-only change, spare cells connected
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_links.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Instance names keep the escapes that synthesis gave their brackets.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {spec} {
    regexp {^(.*)/([^/]+)$} $spec -> inst_name pin
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: no pin $spec"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The pin on the first net, going back from a pin through buffers and
# delay cells, whose driver is a logic cell or a flop.
proc source_pin {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $iterm
        }
        set iterm [[$driver getInst] findITerm A]
    }
    error "eco: no source within 16 buffers"
}

# A source is a pin's net, or with ^ the source net of the pin, or with ^
# and a pin name the net on that input of the source net's driver.
proc net_of_source {spec} {
    if {[regexp {^(.*)\^([A-Z0-9]*)$} $spec -> pin_spec input]} {
        set net [[source_pin [find_iterm $pin_spec]] getNet]
        if {$input eq ""} {
            return $net
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm $input] eq "NULL"} {
            error "eco: the driver of [$net getName] has no input $input"
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    } else {
        set net [[find_iterm $spec] getNet]
    }
    if {$net eq "NULL"} {
        error "eco: $spec has no net"
    }
    return $net
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set gates {}
set flops {}
set loads {}
set file [open $::env(ECO_SPARE_MAP)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        gate {
            lappend gates [lrange $fields 1 end]
        }
        flop {
            lappend flops [lrange $fields 1 end]
        }
        load {
            lappend loads [lrange $fields 1 end]
        }
        default {
            error "eco: unknown row: $line"
        }
    }
}
close $file
puts "eco: [llength $gates] spare gates, [llength $flops] spare flops and [llength $loads] moved loads\
    in $::env(ECO_SPARE_MAP)"

set taken [dict create]
foreach row [concat $gates $flops] {
    if {[dict exists $taken [lindex $row 0]]} {
        error "eco: [lindex $row 0] is named twice"
    }
    dict set taken [lindex $row 0] 1
}

# ----------------------------------------------------------------------------
# Sources, resolved on the release layout before any edit
# ----------------------------------------------------------------------------
set new_nets {}
foreach gate $gates {
    lappend new_nets [lindex $gate 1]
}

set changed [dict create]
set wiring  {}
foreach gate $gates {
    set cell [find_inst [lindex $gate 0]]
    set tie_net ""
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                error "eco: [$cell getName] is in use, its output drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
            error "eco: [$cell getName] is in use, an input is not on a spare tie net"
        } else {
            set tie_net $net
        }
    }
    dict set changed [$tie_net getName] 1
    foreach connection [lrange $gate 2 end] {
        if {![regexp {^([A-Z0-9]+)=(.+)$} $connection -> pin source]} {
            error "eco: bad connection $connection"
        }
        if {[$cell findITerm $pin] eq "NULL"} {
            error "eco: [$cell getName] has no pin $pin"
        }
        if {$source in $new_nets} {
            lappend wiring [list $cell $pin $source]
        } else {
            set net [net_of_source $source]
            lappend wiring [list $cell $pin $net]
            dict set changed [$net getName] 1
        }
    }
}

# A spare flop keeps its clock, scan input, scan enable and the scan link
# on its QN net, which gains the new loads. Only D leaves the tie net.
foreach flop $flops {
    set cell [find_inst [lindex $flop 0]]
    set connections [lrange $flop 1 end]
    if {[llength $connections] != 1 || ![regexp {^D=(.+)$} [lindex $connections 0] -> source]} {
        error "eco: flop row [lindex $flop 0] must name D alone"
    }
    foreach pin {CLK SI SE QN} {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: [$cell getName] is no stitched spare flop, $pin is open"
        }
    }
    set tie_net [[$cell findITerm D] getNet]
    if {$tie_net eq "NULL" || ![string match spare_*_tie [$tie_net getName]]} {
        error "eco: [$cell getName] is in use, D is not on a spare tie net"
    }
    dict set changed [$tie_net getName] 1
    dict set changed [[[$cell findITerm QN] getNet] getName] 1
    if {$source in $new_nets} {
        lappend wiring [list $cell D $source]
    } else {
        set net [net_of_source $source]
        lappend wiring [list $cell D $net]
        dict set changed [$net getName] 1
    }
}

# A load with ~ is taken at the input of the inverter that drives its
# source net, which then carries the new value to every load of that net
# on its own wiring. Loads that lead to the same pin move once.
set moves {}
set moved_pins [dict create]
foreach load $loads {
    lassign $load spec target
    if {$target ni $new_nets} {
        error "eco: load $spec joins $target, which no gate drives"
    }
    set through_inverter [expr {[string index $spec end] eq "~"}]
    set at_pin [expr {[string index $spec end] eq "!"}]
    set pin_spec [string trimright $spec ~!]
    if {$at_pin} {
        set moved [find_iterm $pin_spec]
    } else {
        set moved [source_pin [find_iterm $pin_spec]]
    }
    if {$through_inverter} {
        set driver [driver_of [$moved getNet]]
        if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
            error "eco: $pin_spec is not driven through an inverter"
        }
        set moved [[$driver getInst] findITerm A]
    }
    set key "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
    if {[dict exists $moved_pins $key]} {
        if {[dict get $moved_pins $key] ne $target} {
            error "eco: $key would join two new nets"
        }
        continue
    }
    dict set moved_pins $key $target
    lappend moves [list $moved $target $spec]
    dict set changed [[$moved getNet] getName] 1
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The spares, their tie nets and the lane registers are dont_touch, so that
# no repair step takes them. Each cell and net of the edit is freed for it
# and marked again after it as it was.
set touched {}
foreach row [concat $gates $flops] {
    lappend touched [find_inst [lindex $row 0]]
}
foreach entry $moves {
    lappend touched [[lindex $entry 0] getInst]
}
foreach name [dict keys $changed] {
    lappend touched [$block findNet $name]
}
set kept {}
foreach object $touched {
    lappend kept [list $object [$object isDoNotTouch]]
    $object setDoNotTouch 0
}

foreach gate $gates {
    lassign $gate cell_name net_name
    set cell [find_inst $cell_name]
    set net  [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} {
        error "eco: net $net_name exists already"
    }
    [$cell findITerm Y] connect $net
    dict set changed $net_name 1
}

foreach entry $wiring {
    lassign $entry cell pin source
    if {$source in $new_nets} {
        set source [$block findNet $source]
    }
    set iterm [$cell findITerm $pin]
    $iterm disconnect
    $iterm connect $source
}

foreach entry $moves {
    lassign $entry iterm target spec
    $iterm disconnect
    $iterm connect [$block findNet $target]
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $target, for $spec"
}

foreach entry $kept {
    lassign $entry object flag
    $object setDoNotTouch $flag
}

# ----------------------------------------------------------------------------
# Checks of the edit
# ----------------------------------------------------------------------------
# Every scan link of the chain table must be as the stitch left it.
if {[info exists ::env(ECO_SCAN_FAULT)] && $::env(ECO_SCAN_FAULT) ne ""} {
    scan_link_fault $block $::env(SCAN_CHAIN_FILE) $::env(ECO_SCAN_FAULT)
}
set faults [scan_link_check $block $::env(SCAN_CHAIN_FILE)]
if {$faults > 0} {
    error "eco: $faults scan links differ from the chain table"
}

# Every new net has its driver and a load.
foreach name $new_nets {
    set net [$block findNet $name]
    set pins [llength [$net getITerms]]
    if {[driver_of $net] eq "NULL" || $pins < 2} {
        error "eco: $name has [expr {$pins - 1}] loads"
    }
}

# ----------------------------------------------------------------------------
# Report of the spares and their estimated timing
# ----------------------------------------------------------------------------
# Wires are estimated from placement, and only the new nets and the moved
# loads' paths are reported.
estimate_parasitics -placement
set report [open $::env(ECO_REPORT) w]
puts $report [format "%-22s %-12s %-14s %8s  %s" cell cluster net hpwl_um inputs]
foreach gate $gates {
    lassign $gate cell_name net_name
    set cell [find_inst $cell_name]
    set net  [$block findNet $net_name]
    set box  [$net getTermBBox]
    set hpwl [microns [expr {[$box dx] + [$box dy]}]]
    set inputs {}
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    regexp {^spare_(c[0-9]+)_} $cell_name -> cluster
    puts $report [format "%-22s %-12s %-14s %8.1f  %s" $cell_name $cluster $net_name $hpwl $inputs]
}
foreach flop $flops {
    set cell [find_inst [lindex $flop 0]]
    set net  [[$cell findITerm QN] getNet]
    set box  [$net getTermBBox]
    set hpwl [microns [expr {[$box dx] + [$box dy]}]]
    regexp {^spare_(c[0-9]+)_} [$cell getName] -> cluster
    puts $report [format "%-22s %-12s %-14s %8.1f  %s" [$cell getName] $cluster [$net getName] $hpwl \
        "D=[[[$cell findITerm D] getNet] getName]"]
}
puts $report ""
set reported_nets $new_nets
foreach flop $flops {
    set cell [find_inst [lindex $flop 0]]
    lappend reported_nets [[[$cell findITerm D] getNet] getName] [[[$cell findITerm QN] getNet] getName]
}
foreach corner $corners {
    foreach delay {max min} {
        foreach name [lsort -unique $reported_nets] {
            set paths [find_timing_paths -through [get_nets $name] -path_delay $delay \
                -corner $corner -group_path_count 1]
            foreach path $paths {
                set slack [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
                puts $report [format "%-6s %-4s %-14s %8.1f ps  %s" $corner $delay $name $slack $endpoint]
            }
        }
    }
}
close $report

# The worst path to each moved load, in full
set endpoints {}
foreach entry $moves {
    lappend endpoints [string trimright [lindex $entry 2] ~!]
}
foreach endpoint [lsort -unique $endpoints] {
    report_checks -to $endpoint -corner slow -path_delay max -format full -fields {cap slew} \
        -digits 1 >> $::env(ECO_REPORT)
    report_checks -to $endpoint -corner fast -path_delay min -format full -digits 1 >> $::env(ECO_REPORT)
}

write_def $::env(ECO_PATCH_DEF)
set list [open $::env(ECO_CHANGED_NETS) w]
puts $list [join [lsort [dict keys $changed]] \n]
close $list
puts "eco: [dict size $changed] nets changed, [llength $new_nets] of them new"
