# ----------------------------------------------------------------------------
# placed_netlist.tcl : Verilog netlist of a placed or routed DEF
# ----------------------------------------------------------------------------

foreach name {TECH_LEF SC_LEFS MACRO_LEFS CHECK_DEF CHECK_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "placed_netlist: FAIL ($name is not set)"
        exit 1
    }
}
foreach path [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(CHECK_DEF)] {
    if {![file isfile $path]} {
        puts "placed_netlist: FAIL ($path is missing)"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)
puts "placed_netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_DEF)"
