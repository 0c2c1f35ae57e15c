# ==========================================================================
# global_place_lane.tcl   Scan stitch and timing after global placement
# ==========================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port, placement and scan buffers arrived after the grid, and the flow
# connects supplies only in its final report
global_connect

estimate_parasitics -placement

# ==========================================================================
# Timing at the slow corner
# ==========================================================================

# Setup at the slow corner sets the worst and total slack of both corners
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_tns -max -digits 1 > $report
report_wns -max -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 >> $report
report_check_types -scenes slow -max_slew -max_capacitance -violators >> $report

utl::info FLW 950 "Slow-corner timing after global placement written to $report."
