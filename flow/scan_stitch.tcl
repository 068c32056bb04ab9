# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched in clock leaf order
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} {
        error "scan: no cell $name"
    }
    return $found
}

# The port that a pin traces back to through the clock tree's buffers and
# inverters and the clock gates, or an empty name.
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set name   [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Flops by clock and leaf
# ----------------------------------------------------------------------------
# A flop's leaf is the net on its clock pin, so flops on one leaf see the
# same clock arrival up to the leaf wire.
set domains      [dict create]
set leaf_of      [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
        error "scan: [$inst getName] is no scan flop"
    }
    set clock_pin [$inst findITerm CLK]
    set clock [source_port $clock_pin]
    if {$clock eq ""} {
        error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend domains $clock $inst
    dict set leaf_of $inst [[$clock_pin getNet] getName]
    if {[source_port [$inst findITerm D]] in $::env(SCAN_RESET_PORTS)} {
        lappend first_stages $inst
    }
}
set total 0
dict for {clock flops} $domains {
    set leaves [lsort -unique [lmap inst $flops {dict get $leaf_of $inst}]]
    puts "scan: [llength $flops] flops on $clock, [llength $leaves] leaves"
    incr total [llength $flops]
}
puts "scan: [llength $first_stages] synchronizer first stages kept off the chain ends"

# Chains are shared out by flop count, with at least one for each clock.
set chains $::env(SCAN_CHAINS)
set share  [dict create]
set left   $chains
dict for {clock flops} $domains {
    if {$clock eq $::env(SCAN_SLOW_CLOCK)} {
        set count [expr {max(1, round(double($chains) * [llength $flops] / $total))}]
        dict set share $clock $count
        incr left -$count
    }
}
dict for {clock flops} $domains {
    if {![dict exists $share $clock]} {
        dict set share $clock $left
    }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Leaves of a clock are sorted west to east by their centres, and the flops,
# leaf by leaf, are cut into strips of equal, even count, so that only the
# leaves at a cut are shared by two chains. A chain visits the leaves of the
# west half of its strip northwards and those of the east half back south,
# so it starts and ends near the scan pins on the south edge. Within a leaf
# each next flop is the nearest one left.
proc leaf_centres {flops} {
    set sums [dict create]
    foreach inst $flops {
        lassign [centre $inst] x y
        set leaf [dict get $::leaf_of $inst]
        if {[dict exists $sums $leaf]} {
            lassign [dict get $sums $leaf] sx sy count
            dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
        } else {
            dict set sums $leaf [list $x $y 1]
        }
    }
    set centres {}
    dict for {leaf sum} $sums {
        lassign $sum sx sy count
        lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}] $count]
    }
    return $centres
}

proc leaf_order {flops} {
    set centres [lsort -real -index 1 [leaf_centres $flops]]
    set half    [expr {[llength $flops] / 2}]
    set west {}
    set east {}
    set seen 0
    foreach entry $centres {
        if {$seen < $half} {
            lappend west $entry
        } else {
            lappend east $entry
        }
        incr seen [lindex $entry 3]
    }
    set route [concat [lsort -real -index 2 $west] [lsort -real -decreasing -index 2 $east]]

    set members [dict create]
    foreach inst $flops {
        dict lappend members [dict get $::leaf_of $inst] $inst
    }
    set order {}
    set here [list 0 0]
    if {[llength $route]} {
        set here [list [lindex $route 0 1] -1e9]
    }
    foreach entry $route {
        set left [dict get $members [lindex $entry 0]]
        while {[llength $left]} {
            set best 0
            set best_distance {}
            set index 0
            foreach inst $left {
                set d [distance $here [centre $inst]]
                if {$best_distance eq "" || $d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $inst
            set here [centre $inst]
        }
    }
    return $order
}

proc keep_off_ends {chain first_stages} {
    foreach end {0 end} next {1 end-1} {
        if {[lindex $chain $end] in $first_stages} {
            set swap [lindex $chain $next]
            lset chain $next [lindex $chain $end]
            lset chain $end $swap
        }
    }
    foreach end {0 end} {
        if {[lindex $chain $end] in $first_stages} {
            error "scan: a chain of [llength $chain] ends on a synchronizer first stage"
        }
    }
    return $chain
}

set ordered {}
dict for {clock flops} $domains {
    set count   [dict get $share $clock]
    set centres [dict create]
    foreach entry [leaf_centres $flops] {
        dict set centres [lindex $entry 0] [lrange $entry 1 2]
    }
    set keyed [lmap inst $flops {
        set leaf [dict get $leaf_of $inst]
        list $inst {*}[dict get $centres $leaf] $leaf
    }]
    # lsort is stable, so each leaf stays together
    set keyed [lsort -dictionary -index 3 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set flops [lmap entry $keyed {lindex $entry 0}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {2 * ($strip * [llength $flops] / (2 * $count))}]
        set to   [expr {$strip == $count - 1 ? [llength $flops] - 1
                        : 2 * (($strip + 1) * [llength $flops] / (2 * $count)) - 1}]
        set chain [keep_off_ends [leaf_order [lrange $flops $from $to]] $first_stages]
        lappend ordered $clock $chain
    }
}

# ----------------------------------------------------------------------------
# Link sources
# ----------------------------------------------------------------------------
# A flop's scan link is taken from its QN net. A lane register's link comes
# from its split buffer instead, which keeps the register's load equal to
# that of the other lane registers.
set lane_links [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(LANE_REGISTER)} {
        continue
    }
    set link ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] getName] eq $::env(LANE_SPLIT_BUFFER)
            && [string match lane*_split* [$load getName]]} {
            set link [[$load findITerm Y] getNet]
        }
    }
    if {$link eq "" || $link eq "NULL"} {
        error "scan: lane register [$inst getName] has no split buffer"
    }
    dict set lane_links $inst $link
}
puts "scan: [dict size $lane_links] lane registers linked behind their split buffers"

proc link_net {inst name} {
    if {[dict exists $::lane_links $inst]} {
        return [dict get $::lane_links $inst]
    }
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc port_location {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Buffers and tie cells left with no load once a port is taken from them,
# and the nets that they leave empty
proc sweep {inst} {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        return
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [loads_of [$iterm getNet]]]} {
            return
        }
        lappend nets [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set upstream {}
    foreach net $nets {
        if {[llength [loads_of $net]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend upstream [$driver getInst]
        } elseif {![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach inst $upstream {
        sweep $inst
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Every SDFH holds the complement of SI, so a chain of odd length gets an
# inverter at its end, and each chain passes a pattern through unchanged.
# Placement buffered the ports before the chains existed, so the scan ports
# get their buffers here.
set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set gate       [master $::env(SCAN_OUT_GATE)]
set inverter   [master $::env(SCAN_OUT_INVERTER)]
set table_file $::env(SCAN_CHAIN_FILE).partial
set table [open $table_file w]
puts $table "chain\tclock\tposition\tinstance"
set index       0
set links       0
set leaf_links  0
set wire        0
foreach {clock chain} $ordered {
    set in_port "$::env(SCAN_IN_PORT)\[$index\]"
    set in_net  [port_net $block $in_port]
    foreach load [loads_of $in_net] {
        set old [$load getInst]
        $load disconnect
        sweep $old
    }
    set previous $in_net
    set previous_inst ""
    set position 0
    foreach inst $chain {
        # The lane registers are dont_touch from the tree on, so that repair
        # leaves them, and let go only for their SI.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $previous
        $inst setDoNotTouch $held
        if {$previous_inst ne ""} {
            incr links
            set wire [expr {$wire + [distance [centre $previous_inst] [centre $inst]]}]
            if {[dict get $leaf_of $previous_inst] ne [dict get $leaf_of $inst]} {
                incr leaf_links
            }
        }
        set previous [link_net $inst "scan_link_${index}_$position"]
        set previous_inst $inst
        puts $table "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }
    insert_buffer -net [get_nets -of_objects [get_ports $in_port]] \
        -buffer_cell $::env(SCAN_PORT_BUFFER) -location [port_location $block $in_port] \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
    lassign [centre [lindex $chain end]] x y

    if {[llength $chain] % 2} {
        set flip [odb::dbInst_create $block $inverter "scan_out_inverter_$index"]
        [$flip findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_out_true_$index"]
        [$flip findITerm Y] connect $previous
        $flip setLocation $x $y
        $flip setPlacementStatus PLACED
    }

    set and [odb::dbInst_create $block $gate "scan_out_gate_$index"]
    [$and findITerm A] connect $previous
    [$and findITerm B] connect $enable_net
    set out_port "$::env(SCAN_OUT_PORT)\[$index\]"
    set out_net [port_net $block $out_port]
    set old [driver_of $out_net]
    if {$old ne "NULL"} {
        set old_inst [$old getInst]
        $old disconnect
        sweep $old_inst
    }
    [$and findITerm Y] connect $out_net
    $and setLocation $x $y
    $and setPlacementStatus PLACED
    insert_buffer -net [get_nets -of_objects [get_ports $out_port]] \
        -buffer_cell $::env(SCAN_PORT_BUFFER) -location [port_location $block $out_port] \
        -buffer_name scan_out_buffer_$index -net_name scan_out_net_$index

    puts "scan: chain $index on $clock, [llength $chain] flops,\
          [expr {[llength $chain] % 2 ? "inverter at the end" : "even"}]"
    incr index
}
close $table

if {$index != $chains} {
    error "scan: $index chains stitched, $chains wanted"
}
puts [format "scan: %d links, %d between leaves, %.0f um from flop to flop" \
          $links $leaf_links [expr {$wire / double($dbu)}]]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
global_connect

write_db $::env(ODB_OUT)
file rename -force $table_file $::env(SCAN_CHAIN_FILE)
