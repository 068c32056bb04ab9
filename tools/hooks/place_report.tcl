# ----------------------------------------------------------------------------
# place_report.tcl : laypnr routability and plain timing of the placement
# ----------------------------------------------------------------------------

set routable [check_routability -report_file $::env(REPORT_DIR)/2_place.congestion.rpt]
puts "place: [format "%-18s %s" routable $routable]"

# The figures above include the sign-off aim. Without it the timing is that
# of the constraints alone, with their derates and uncertainty.
set_signoff_aim -off
puts "place: [format "%-18s %.1f" plain_wns_ps [worst_slack -max]]"
puts "place: [format "%-18s %.1f" plain_tns_ps [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 5 -format end \
    > $::env(REPORT_DIR)/2_place.plain_ends.rpt
set_signoff_aim
