source $::env(FLOW_DIR)/scripts/common.tcl

set ::SIGNOFF_MODE $::env(MODE)
load_stage 4_place
read_constraints
set_parasitic_model
estimate_parasitics -placement

set report $::env(REPORT)
set file [open $report w]
puts $file "$design placed, mode $::SIGNOFF_MODE, slow corner, ideal clocks, placement parasitics"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
