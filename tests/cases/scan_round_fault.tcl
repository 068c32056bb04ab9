# ----------------------------------------------------------------------------
# scan_round_fault.tcl : netlist with the clip term in a scan link
# ----------------------------------------------------------------------------

# The scan link after u_round.r_i[0] is fed from the complement of the
# clipped bit (eco_i_r0n, the QN polarity of the link), as if the change had
# moved every load of the register. The chain then differs from the
# register only while the round registers hold 0x8000.
foreach name {TECH_LEF SC_LEFS MACRO_LEFS CHECK_DEF CHECK_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_round_fault: FAIL ($name is not set)"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set flop [$block findInst {u_round.r_i\[0\]$_DFF_P_}]
set clip [$block findNet eco_i_r0n]
if {$flop eq "NULL" || $clip eq "NULL"} {
    puts "scan_round_fault: FAIL (no round register or no clip net in $::env(CHECK_DEF))"
    exit 1
}

# The load of the register's own net that leads to a scan input
proc reaches_scan_input {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return 1
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            return 0
        }
        foreach next [$net getITerms] {
            if {[$next isInputSignal]} {
                set iterm $next
            }
        }
    }
    return 0
}

set link ""
foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [reaches_scan_input $iterm]} {
        set link $iterm
    }
}
if {$link eq ""} {
    puts "scan_round_fault: FAIL (no scan link on the net of [$flop getName])"
    exit 1
}

$link disconnect
$link connect $clip
puts "scan_round_fault: [[$link getInst] getName]/[[$link getMTerm] getName] fed from eco_i_r0n"

write_verilog $::env(CHECK_NETLIST)
