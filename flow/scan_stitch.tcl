# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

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

# The port that a pin traces back to through buffers, inverters and clock
# gates, or an empty name.
proc source_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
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
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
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

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    if {[$inst findITerm SI] eq "NULL"} {
        error "scan: [$inst getName] is no scan flop"
    }
    set clock [source_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend domains $clock $inst
    if {[source_port [$inst findITerm D]] in $::env(SCAN_RESET_PORTS)} {
        lappend first_stages $inst
    }
}
set total 0
dict for {clock flops} $domains {
    puts "scan: [llength $flops] flops on $clock"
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
# Each clock's flops are cut into strips of equal, even count from west to
# east. A chain runs north up the west half of its strip and back down the
# east half, so it starts and ends near the scan pins on the south edge.
proc strip_order {flops} {
    set placed [lmap inst $flops {list $inst {*}[centre $inst]}]
    set placed [lsort -integer -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set up     [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $up $down] {lindex $entry 0}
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
    set count  [dict get $share $clock]
    set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set flops  [lmap entry $sorted {lindex $entry 0}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from [expr {2 * ($strip * [llength $flops] / (2 * $count))}]
        set to   [expr {$strip == $count - 1 ? [llength $flops] - 1
                        : 2 * (($strip + 1) * [llength $flops] / (2 * $count)) - 1}]
        set chain [keep_off_ends [strip_order [lrange $flops $from $to]] $first_stages]
        lappend ordered $clock $chain
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$iterm getBlock] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Buffers and tie cells left with no load once a port is taken from them.
proc sweep {inst} {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
        return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] && [llength [loads_of [$iterm getNet]]]} {
            return
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {![llength [loads_of $net]]} {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                sweep [$driver getInst]
            }
        }
    }
}

# Every SDFH holds the complement of SI, so a chain of odd length gets an
# inverter at its end, and each chain passes a pattern through unchanged.
set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set gate       [$db findMaster $::env(SCAN_OUT_GATE)]
set inverter   [$db findMaster $::env(SCAN_OUT_INVERTER)]
set table [open $::env(SCAN_CHAIN_FILE) w]
puts $table "chain\tclock\tposition\tinstance"
set index 0
foreach {clock chain} $ordered {
    set previous [port_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "scan_link_${index}_$position"]
        puts $table "$index\t$clock\t$position\t[$inst getName]"
        incr position
    }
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
    set out_net [port_net $block "$::env(SCAN_OUT_PORT)\[$index\]"]
    set old [driver_of $out_net]
    if {$old ne "NULL"} {
        set old_inst [$old getInst]
        $old disconnect
        sweep $old_inst
    }
    [$and findITerm Y] connect $out_net
    $and setLocation $x $y
    $and setPlacementStatus PLACED

    puts "scan: chain $index on $clock, [llength $chain] flops,\
          [expr {[llength $chain] % 2 ? "inverter at the end" : "even"}]"
    incr index
}
close $table
global_connect

if {$index != $chains} {
    error "scan: $index chains stitched, $chains wanted"
}

write_db $::env(ODB_OUT)
