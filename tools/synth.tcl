# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block
# ----------------------------------------------------------------------------

set design  $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first file sets the units and gives the LVT flops and clock cells, and
# the SRAM view comes last.
foreach library $::env(SYNTH_LIB_FILES) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_file [open $::env(SYNTH_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list_file

set read_options [list -top $design]
foreach folder $::env(SYNTH_INCLUDE_DIRS) {
    lappend read_options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options $sources

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL stays under its own name and polarity, so that
# the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET_PORTS)

link_design $design

# ----------------------------------------------------------------------------
# Instantiated cells
# ----------------------------------------------------------------------------
# Clock gates held open and the lane clock inverters would otherwise be
# merged or rebuilt, so every kit cell that the RTL places is kept.
set placed_cells {}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
        lappend placed_cells $cell
    }
}
if {[llength $placed_cells]} {
    set_dont_touch $placed_cells
}
puts "synth: [llength $placed_cells] instantiated kit cells kept"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Bound for synthesis alone on the registers behind carry-propagate adders
# whose form it picks from its own delay estimate (SYNTH_TIGHT_REGISTERS).
if {[llength $::env(SYNTH_TIGHT_REGISTERS)]} {
    set filter [join [lmap pattern $::env(SYNTH_TIGHT_REGISTERS) {string cat "name =~ " $pattern}] " || "]
    set tight_cells [get_cells -hierarchical -quiet -filter $filter]
    if {![llength $tight_cells]} {
        puts "synth: no register matches SYNTH_TIGHT_REGISTERS"
        exit 1
    }
    set_max_delay $::env(SYNTH_TIGHT_DELAY) -to $tight_cells
    puts "synth: [llength $tight_cells] registers bounded at $::env(SYNTH_TIGHT_DELAY) ps"
}

# The lane outputs are timed against their own forwarded clock, whose
# inverter and tree are built in layout. With ideal clocks here they read as
# missed by the whole clock-to-output delay, which would relax all of
# clk_core, so synthesis leaves them untimed. Their registers drive the pins
# directly and have no logic to build.
set_false_path -to [get_ports $::env(SYNTH_UNTIMED_OUTPUTS)]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $::env(SYNTH_NETLIST)

# Register record
# Every RTL register bit with its flop and polarity, or the reason it has
# none. The power estimate moves the simulated activity by it.
write_register_record -flat $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results           > $out_dir/results.rpt
report_cell_usage -flat  > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/worst_ends.rpt
report_checks -path_count 1  > $out_dir/worst_path.rpt

set standard    0
set flops       0
set slvt        0
set macros      0
set cell_area   0.0
set macro_area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr standard
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match $::env(SYNTH_FLOP_PATTERN) $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set slvt_share [expr {double($slvt) / $standard}]
set worst [worst_slack -max]

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-22s %s"     design          $design]
puts $summary [format "%-22s %d"     cells           $standard]
puts $summary [format "%-22s %d"     macros          $macros]
puts $summary [format "%-22s %.1f"   cell_area_um2   $cell_area]
puts $summary [format "%-22s %.1f"   macro_area_um2  $macro_area]
puts $summary [format "%-22s %d"     flops           $flops]
puts $summary [format "%-22s %d"     slvt_cells      $slvt]
puts $summary [format "%-22s %.4f"   slvt_share      $slvt_share]
puts $summary [format "%-22s %.1f"   worst_slack_ps  $worst]
close $summary
puts "synth: $standard cells of [format %.1f $cell_area] um2, $macros macros, $flops flops,\
      SLVT [format %.1f [expr {100 * $slvt_share}]]%, worst slack [format %.1f $worst] ps"

if {$slvt_share > $::env(SLVT_MAX_SHARE)} {
    puts "synth: SLVT share [format %.4f $slvt_share] is over the limit $::env(SLVT_MAX_SHARE)"
    exit 1
}
