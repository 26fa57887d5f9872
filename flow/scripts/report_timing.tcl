source $::env(FLOW_DIR)/scripts/common.tcl

# One mode and one corner a session, as sign-off times them. The clock tree
# counts from 5_cts on, and routed stages are extracted.
set stage $::env(STAGE)
set ::SIGNOFF_MODE $::env(MODE)
load_stage $stage
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_constraints
set_stage_parasitics $stage

set report $::env(REPORT)
set file [open $report w]
puts $file "$design $stage, mode $::SIGNOFF_MODE, corner $::env(CORNER)"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
