# Timing of one database in one mode at the slow corner
source flow/common.tcl
load_stage $::env(TIMING_ODB)
read_constraints $::env(TIMING_SDC)
estimate_parasitics -placement
set report $build/reports/$::env(TIMING_REPORT)

# Summary and worst paths
report_worst_slack -max > $report.summary
report_tns >> $report.summary
report_worst_slack -min >> $report.summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $report.setup
report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold
puts [exec cat $report.summary]
