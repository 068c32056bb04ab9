# ----------------------------------------------------------------------------
# stage_power.tcl : power of the repair cells of a stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

# Hold and rebuffering cells, in the table form of sign-off's power report.
# The session runs at the typical corner with the timer's default activity,
# since a stage has no workload of its own, so its figures are estimates.
estimate_parasitics -placement
set cells [concat [get_cells -quiet {hold* rebuffer*}] [get_cells -quiet -filter "ref_name =~ HB*" *]]
set masters [dict create]
foreach cell $cells {
    dict set masters [string map {\\ ""} [get_full_name $cell]] [get_property $cell ref_name]
}
with_output_to_variable text [list report_power -instances $cells -digits 4]

set table [open $::env(STAGE_OUT)_power.tsv w]
puts $table "instance\tcell\ttotal_w"
set rows 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)\s*$} \
             $line -> internal switching leakage total name]} {
        set name [string map {\\ ""} $name]
        puts $table "$name\t[dict get $masters $name]\t$total"
        incr rows
    }
}
close $table
if {$rows == 0} {
    error "stage_power: no instance read from the power report"
}
puts "stage_power: $rows cells at [join $corners {, }] in $::env(STAGE_OUT)_power.tsv"
