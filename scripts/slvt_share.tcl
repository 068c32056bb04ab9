# ----------------------------------------------------------------------------
# slvt_share.tcl : threshold voltage of the cells at one stage
# ----------------------------------------------------------------------------

proc share_fail {message} {
    puts "slvt_share: FAIL ($message)"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        share_fail "$name is not set"
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set input [setting SLVT_INPUT]
if {![file isfile $input]} {
    share_fail "$input is missing"
}
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    read_verilog $input
    link_design [setting DESIGN_NAME]
}
set block [ord::get_db_block]

proc physical {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}}
}

# Flops and latches by the kit's names, since no library is read
proc register {master} {
    regexp {^(DFF|SDF|DHL|DLL)} [$master getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Lane cluster
# ----------------------------------------------------------------------------
# From each lane pin back through its buffers, delay cells and inverter to
# the lane register or the forwarded clock inverter, which the lane units
# name.
set lane_ports {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_ports "dac_frame\[$lane\]" "fwd_clk\[$lane\]"
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend lane_ports "dac_data\[[expr {8 * $lane + $bit}]\]"
    }
}
set lane [dict create]
foreach port $lane_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        share_fail "$port is not connected"
    }
    set inst [driver_of [$bterm getNet]]
    set found 0
    for {set step 0} {$step < 8 && $inst ne ""} {incr step} {
        dict set lane [$inst getName] 1
        if {[string match g_lane* [$inst getName]]} {
            set found 1
            break
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [driver_of [$iterm getNet]]
                break
            }
        }
        set inst $next
    }
    if {!$found} {
        share_fail "$port does not lead back to a lane unit's cell"
    }
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# Every cell that a clock passes on its way from the clock pins to the
# registers and macros, clock gates included
set clock [dict create]
set frontier {}
foreach port [setting SLVT_CLOCK_PORTS] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        share_fail "clock pin $port is not connected"
    }
    lappend frontier [$bterm getNet]
}
set seen [dict create]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [register $master]} {
                continue
            }
            dict set clock [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}

# ----------------------------------------------------------------------------
# Count by kind
# ----------------------------------------------------------------------------
set kinds {lane flops clock hold buffers gates}
foreach kind $kinds {
    set total($kind) 0
    set slvt($kind)  0
}
foreach inst [$block getInsts] {
    if {[physical $inst]} {
        continue
    }
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $lane $name]} {
        set kind lane
    } elseif {[register [$inst getMaster]]} {
        set kind flops
    } elseif {[dict exists $clock $name]} {
        set kind clock
    } elseif {[string match HB* $master]} {
        set kind hold
    } elseif {[regexp {^(BUF|INV)} $master]} {
        set kind buffers
    } else {
        set kind gates
    }
    incr total($kind)
    if {[string match *_SL $master]} {
        incr slvt($kind)
    }
}

set cells 0
set slvt_cells 0
foreach kind $kinds {
    incr cells $total($kind)
    incr slvt_cells $slvt($kind)
}
if {$cells == 0} {
    share_fail "no cell in $input"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The plan keeps flops, clock cells and hold cells off SLVT but for the lane
# cluster, and plans at most SLVT_PLAN_SHARE of all cells.
set stage [expr {[file extension $input] eq ".odb" ? [file rootname [file tail $input]] : "synthesis"}]
set share [expr {double($slvt_cells) / $cells}]
set parts [lmap kind $kinds {format "%s %d/%d" $kind $slvt($kind) $total($kind)}]
puts [format "slvt_share: %-18s cells %6d  SLVT %6d  %5.1f%%  (%s)" $stage $cells $slvt_cells \
          [expr {100 * $share}] [join $parts ", "]]

set notes {}
foreach kind {flops clock hold} {
    if {$slvt($kind)} {
        lappend notes "$slvt($kind) SLVT $kind"
    }
}
if {$share > [setting SLVT_PLAN_SHARE]} {
    lappend notes [format "share over the plan of %.0f%%" [expr {100 * [setting SLVT_PLAN_SHARE]}]]
}
if {[llength $notes]} {
    puts [format "slvt_share: %-18s off the plan: %s" $stage [join $notes ", "]]
    exit 1
} else {
    puts [format "slvt_share: %-18s on the plan" $stage]
}
