# Timing of a routed database on its extracted parasitics, both corners
source flow/common.tcl
set back $::env(BACK)
set reports $back/reports
set label $::env(REPORT_LABEL)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(REPORT_SPEF)_$corner.spef
}

# Slack and limits
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $label $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_limits.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 -scenes slow > $reports/${label}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 -scenes fast > $reports/${label}_hold.rpt
