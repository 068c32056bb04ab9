# ----------------------------------------------------------------------------
# scan_link_check.tcl : scan links of a layout against its chain table
# ----------------------------------------------------------------------------

foreach name {TECH_LEF SC_LEFS MACRO_LEFS CHECK_DEF SCAN_CHAIN_FILE FLOW_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan_links: FAIL ($name is not set)"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(CHECK_DEF) \
                  $::env(SCAN_CHAIN_FILE)] {
    if {![file isfile $path]} {
        puts "scan_links: FAIL ($path is missing)"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(FLOW_DIR)/scan_links.tcl

# Planted faults
# CHAIN:POSITION moves that SI two flops back. "lane" takes the SI after the
# first lane register of the table straight from the register's QN, around
# its split buffer.
set block [ord::get_db_block]
set fault [expr {[info exists ::env(SCAN_LINK_FAULT)] ? $::env(SCAN_LINK_FAULT) : ""}]
if {$fault eq "lane"} {
    set next ""
    dict for {chain flops} [scan_link_table $::env(SCAN_CHAIN_FILE)] {
        foreach name [lrange $flops 0 end-1] later [lrange $flops 1 end] {
            set qn [[[$block findInst $name] findITerm QN] getNet]
            if {$next eq "" && [scan_link_bypasses_split $block $name/QN {}]} {
                set next $later
                set net $qn
            }
        }
    }
    if {$next eq ""} {
        puts "scan_links: FAIL (no lane register with a flop after it)"
        exit 1
    }
    set si [[$block findInst $next] findITerm SI]
    $si disconnect
    $si connect $net
    puts "scan_links: planted fault, $next/SI moved to [$net getName]"
} elseif {$fault ne ""} {
    scan_link_fault $block $::env(SCAN_CHAIN_FILE) $fault
}
set faults [scan_link_check $block $::env(SCAN_CHAIN_FILE)]
if {$faults} {
    puts "scan_links: FAIL ($faults faults in [file tail $::env(CHECK_DEF)])"
    exit 1
}
puts "scan_links: PASS ([file tail $::env(CHECK_DEF)] against [file tail $::env(SCAN_CHAIN_FILE)])"
