# ----------------------------------------------------------------------------
# power.tcl : power at TT on the bench workload
# ----------------------------------------------------------------------------

set routed [expr {$::env(POWER_SPEF) ne ""}]
set ::clock_tree_built $routed
source $::env(FLOW_DIR)/setup.tcl
source $::env(PLAIN_TIMING_HOOK)

if {$routed} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Cell table
set block [ord::get_db_block]
set table [open $::env(POWER_CELLS) w]
foreach inst [$block getInsts] {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [[$iterm getMTerm] getName]
        }
    }
    puts $table "[$inst getName] [[$inst getMaster] getName] [join $outputs ,]"
}
close $table

# Every register bit of the synthesis record must get its activity or be
# listed with the reason why it has none.
if {[catch {exec $::env(PYTHON) $::env(POWER_RENAME) $::env(POWER_RTL_ACTIVITY) $::env(POWER_RTL_SCOPE) \
                $::env(POWER_CELLS) $::env(POWER_REGISTER_RECORD) $::env(DESIGN_NAME) \
                $::env(POWER_ACTIVITY) $::env(POWER_UNMATCHED)} renamed]} {
    puts $renamed
    puts "power: FAIL (registers without activity, see $::env(POWER_UNMATCHED))"
    exit 1
}
puts $renamed
if {![regexp {([0-9]+) of ([0-9]+) registers of the record matched, ([0-9]+) listed} $renamed \
          -> registers_matched registers registers_listed]} {
    puts "power: FAIL (no register count from the renaming)"
    exit 1
}
read_saif -scope $::env(DESIGN_NAME) $::env(POWER_ACTIVITY)

# Annotation
# Registers, ports and the pins of the macros and clock gates come from the
# simulation. The logic between them is propagated from those.
with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set pins 0
foreach line [split $annotation \n] {
    if {[regexp {^\s*([a-z_ ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
        if {$source ne "unannotated"} {
            incr annotated $count
        }
        incr pins $count
    }
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
with_output_to_variable report { report_power }
puts $report
set watts [dict create]
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
             $line -> group internal switching leakage total]} {
        dict set watts [string tolower $group] $total
    }
}
if {[dict size $watts] != 6} {
    puts "power: FAIL (report_power gave [dict size $watts] of its six rows)"
    exit 1
}

# Propagated activity
# The timer carries activity through the logic as if the inputs of every
# cell were independent, so along the carry-save adder trees the densities
# add at each full adder and reach several toggles per cycle, where the
# workload's zero-delay simulation at gate level never exceeds one. The logic
# on propagated nets is then overestimated, about 2.3 times on release 3.0's
# routed layout (56.4 mW against 24.4 mW by sign-off's gate-level activity,
# run R36), and its share is reported with every figure.
set clock_period_s [sta::time_ui_sta [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]]
set scene [expr {[info commands sta::cmd_scene] ne "" ? [sta::cmd_scene] : [sta::cmd_corner]}]
set propagated_nets 0
set propagated_toggles 0.0
set propagated_fast 0
set propagated_w 0.0
set adder_cells 0
set adder_toggles 0.0
set adder_w 0.0
foreach inst [get_cells *] {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set propagated 0
    set cell_toggles 0.0
    foreach pin $outputs {
        lassign [get_property $pin activity] density duty source
        if {$source ne "propagated"} {
            continue
        }
        set toggles [expr {$density * $clock_period_s}]
        incr propagated_nets
        set propagated_toggles [expr {$propagated_toggles + $toggles}]
        if {$toggles > 1.0} {
            incr propagated_fast
        }
        incr propagated
        set cell_toggles [expr {$cell_toggles + $toggles}]
    }
    if {!$propagated} {
        continue
    }
    set toggles [expr {$cell_toggles / $propagated}]
    set cell_w [lindex [sta::instance_power $inst $scene] 3]
    set propagated_w [expr {$propagated_w + $cell_w}]
    if {[string match FA* [get_property $inst ref_name]]} {
        incr adder_cells
        set adder_w [expr {$adder_w + $cell_w}]
        set adder_toggles [expr {$adder_toggles + $toggles}]
    }
}

# Fixed macro figure
# Every macro instance carries the limits' figure on top of its own
# Liberty power, which stays in the macro group.
set macro_fixed_mw 0.0
set macro_count 0
foreach {master figure} $::env(POWER_MACRO_MW) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set macro_fixed_mw [expr {$macro_fixed_mw + $figure}]
            incr macro_count
        }
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
proc milliwatts {watts group} {
    return [expr {1000.0 * [dict get $watts $group]}]
}
set parasitics [expr {$routed ? "SPEF $::env(POWER_SPEF)" : "placement estimate"}]
set clock_note [expr {$routed ? "clock tree in" : "no clock tree, the clock nets' own power is missing"}]
puts [format "power: %s, TT, %s, %s" $::env(ODB_IN) $parasitics $clock_note]
puts [format "power: total                %8.2f mW" [expr {[milliwatts $watts total] + $macro_fixed_mw}]]
foreach group {sequential combinational clock} {
    puts [format "power: %-20s %8.2f mW" $group [milliwatts $watts $group]]
}
puts [format "power: macro, Liberty       %8.2f mW" [milliwatts $watts macro]]
puts [format "power: macro, fixed         %8.2f mW (%d instances)" $macro_fixed_mw $macro_count]
puts [format "power: cells and macros     %8.2f mW (report_power)" [milliwatts $watts total]]
puts [format "power: pins annotated       %8.2f %% (%d of %d)" \
          [expr {$pins ? 100.0 * $annotated / $pins : 0.0}] $annotated $pins]
puts [format "power: propagated nets      %8d (%.2f toggles per cycle on average, %d above one)" \
          $propagated_nets [expr {$propagated_nets ? $propagated_toggles / $propagated_nets : 0.0}] $propagated_fast]
puts [format "power: on propagated nets   %8.2f mW (full adders %.2f mW, %d cells, %.2f toggles per cycle)" \
          [expr {1000.0 * $propagated_w}] [expr {1000.0 * $adder_w}] $adder_cells \
          [expr {$adder_cells ? $adder_toggles / $adder_cells : 0.0}]]
puts [format "power: registers matched    %8.2f %% (%d of %d, %d listed in %s)" \
          [expr {100.0 * $registers_matched / $registers}] $registers_matched $registers \
          $registers_listed [file tail $::env(POWER_UNMATCHED)]]

if {$annotated == 0} {
    puts "power: FAIL (no pin annotated from the activity)"
    exit 1
}
puts "power: PASS"
