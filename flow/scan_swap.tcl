# ----------------------------------------------------------------------------
# scan_swap.tcl : every plain flop becomes its scan twin
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set twins [dict create {*}$::env(SCAN_SWAP_MAP)]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has the same D, CLK and QN, so the new instance takes the old one's
# name and nets and the function stays as it was. The twin has two pins more,
# so the master cannot be swapped in place. SE joins scan_en here, and SI
# waits for the stitch.
proc swap_to_twin {inst twin scan_enable} {
    set block [$inst getBlock]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        swap_to_twin $inst [$db findMaster [dict get $twins $name]] $scan_enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
              && ![string match ICG* $name]
              && ![string match SDF* $name]} {
        lappend plain "[$inst getName] ($name)"
    }
}
global_connect

puts "scan: $swapped flops swapped to their scan twins"
if {[llength $plain]} {
    error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

write_db $::env(ODB_OUT)
