# ==========================================================================
# timing_top.tcl   Slow-corner setup report of a placed stage
# ==========================================================================

if {![info exists timing_stage]} {
  set timing_stage 3_5_place_dp
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${timing_stage}_timing.rpt

report_tns -max -digits 1 > $report
report_wns -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 30 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -scenes slow -max_slew -max_capacitance -violators >> $report

utl::info FLW 990 "Slow-corner timing of $timing_stage written to $report."
