# ==========================================================================
# detail_place_post_lane.tcl   Fitted layer RC after detailed placement
# ==========================================================================

# The stock step sources the platform's RC over the fitted table, so the
# table is read again and the placed timing is reported once more with it
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_5_place_dp_timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -digits 1 >> $report
