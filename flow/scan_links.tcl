# ----------------------------------------------------------------------------
# scan_links.tcl : scan links against the chain table
# ----------------------------------------------------------------------------

# The driver pin of a net, through buffers, delay cells and inverter pairs
# that repair put in, with the inversions counted and the cells passed.
proc scan_link_source {net} {
    set inversions 0
    set passed {}
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $inversions $passed]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port:[$bterm getName]" $inversions $passed]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions $passed]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^INV} $master] && ![string match scan_out_* [$inst getName]]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions $passed]
        }
        lappend passed [$inst getName]
    }
    return [list "" $inversions $passed]
}

# A lane register's link must pass its split buffer, which keeps its load
# equal to that of the other lane registers. A lane register is known by
# the split buffer on its QN net, since repair may resize other flops to the
# lane register's cell.
proc scan_link_bypasses_split {block source passed} {
    if {![regexp {^(.*)/QN$} $source -> name]} {
        return 0
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst findITerm QN] getNet] eq "NULL"} {
        return 0
    }
    set split 0
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match lane*_split* [[$iterm getInst] getName]]} {
            set split 1
        }
    }
    expr {$split && [lsearch -glob $passed lane*_split*] < 0}
}

proc scan_link_table {file} {
    set chains [dict create]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] chain clock position instance
        dict lappend chains $chain $instance
    }
    close $handle
    return $chains
}

# Each SI must come from the QN of the flop before it, or from the chain's
# scan_in port; each scan_out port from its chain's last QN through the
# output gate (and the end inverter of a chain of odd length). Returns the
# number of faults and prints each.
proc scan_link_check {block file} {
    set faults 0
    set links  0
    dict for {chain flops} [scan_link_table $file] {
        set expected "port:scan_in\[$chain\]"
        foreach name $flops {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                puts "scan_links: FAIL chain $chain, no flop $name"
                incr faults
                set expected ""
                continue
            }
            lassign [scan_link_source [[$inst findITerm SI] getNet]] source inversions passed
            if {$source ne $expected || $inversions % 2} {
                puts "scan_links: FAIL chain $chain, $name/SI comes from '$source'\
                      ($inversions inversions), expected '$expected'"
                incr faults
            } elseif {[scan_link_bypasses_split $block $source $passed]} {
                puts "scan_links: FAIL chain $chain, $name/SI comes from lane register '$source'\
                      without its split buffer"
                incr faults
            }
            set expected "$name/QN"
            incr links
        }

        set port [$block findBTerm "scan_out\[$chain\]"]
        set gate [$block findInst "scan_out_gate_$chain"]
        if {$port eq "NULL" || $gate eq "NULL"} {
            puts "scan_links: FAIL chain $chain, no scan_out port or gate"
            incr faults
            continue
        }
        lassign [scan_link_source [$port getNet]] source inversions
        if {$source ne "scan_out_gate_$chain/Y" || $inversions % 2} {
            puts "scan_links: FAIL chain $chain, scan_out comes from '$source'"
            incr faults
        }
        set net [[$gate findITerm A] getNet]
        set flip [$block findInst "scan_out_inverter_$chain"]
        if {$flip ne "NULL"} {
            lassign [scan_link_source $net] source inversions
            if {$source ne "scan_out_inverter_$chain/Y" || $inversions % 2} {
                puts "scan_links: FAIL chain $chain, output gate fed from '$source'"
                incr faults
            }
            set net [[$flip findITerm A] getNet]
        }
        lassign [scan_link_source $net] source inversions passed
        if {$source ne $expected || $inversions % 2} {
            puts "scan_links: FAIL chain $chain, chain end comes from '$source', expected '$expected'"
            incr faults
        } elseif {[scan_link_bypasses_split $block $source $passed]} {
            puts "scan_links: FAIL chain $chain, chain end comes from lane register '$source'\
                  without its split buffer"
            incr faults
        }
        incr links
    }
    puts "scan_links: $links links in [dict size [scan_link_table $file]] chains, $faults faults"
    return $faults
}

# Planted fault: the SI of the flop at a chain position is moved to the QN
# net of the flop two places before it.
proc scan_link_fault {block file where} {
    lassign [split $where :] chain position
    set flops [dict get [scan_link_table $file] $chain]
    set inst  [$block findInst [lindex $flops $position]]
    set other [$block findInst [lindex $flops [expr {$position - 2}]]]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$other findITerm QN] getNet]
    puts "scan_links: planted fault, [$inst getName]/SI moved to [[[$other findITerm QN] getNet] getName]"
}
