# ==========================================================================
# cts_repair.tcl   Timing repair on the built clock tree
# ==========================================================================

# Hook scripts run inside a procedure, so the SDC's flag must be global
set ::clock_tree_built 1

# ==========================================================================
# Constraints on the built tree
# ==========================================================================

# SDC_FILE is unset at this stage. The port budgets follow the mean
# register arrival, which exists only now.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ==========================================================================
# Macro clock gates
# ==========================================================================

# Each SRAM has a gate of its own, whose net the tree builder skips
# (CTS-0041, one sink). An ICGx1 gave 385 ps of slew at the macro's clk pin
# at SS, over its 227 ps limit, so the gate is sized up in place.
set macro_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] swapMaster $macro_gate
  }
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_before_repair.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report

# Arrival spread over the flops of each clock
set channel [open $report a]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $reference] && ![string match fakeram* $reference] && $reference ne "dedup_lane"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {[llength $arrivals]} {
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "Clock %-9s flops %6d  min %7.1f  mean %7.1f  max %7.1f ps" \
      [get_name $clock] [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
  }
}
close $channel

# ==========================================================================
# Timing repair
# ==========================================================================

# The kit bars the hold buffers (*xp*), which leaves only plain buffers for
# hold repair. The HB cells are freed for this step alone.
foreach cell $::env(TECH_HOLD_CELLS) {
  unset_dont_use $cell
}

# A level whose setup misses lie on paths that sizing cannot mend caps the
# setup passes (CTS_REPAIR_ARGS), so that hold repair still runs
if {[info exists ::env(CTS_REPAIR_ARGS)]} {
  repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)
} else {
  repair_timing_helper
}

foreach cell $::env(TECH_HOLD_CELLS) {
  set_dont_use $cell
}

# ==========================================================================
# Legalization
# ==========================================================================

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ==========================================================================
# Reports
# ==========================================================================

set report $::env(REPORTS_DIR)/4_cts_repaired.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

utl::info FLW 970 "Lane timing after the tree written to $report."
