# ==========================================================================
# lane_utilization.tcl   Lane cells and macros over core area
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name      lane_utilization
set target    54.0
set tolerance 3.0

require_env $name {DATABASE REPORT}

# Fill and decaps (CORE_SPACER) are left out, as in report_design_area
proc utilization {block} {
  set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    return {}
  }
  return [list $cells $macros $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# ==========================================================================
# Final and placed lane
# ==========================================================================

set figures {}
set databases [list final $::env(DATABASE)]
if {[info exists ::env(PLACED_DATABASE)] && $::env(PLACED_DATABASE) ne ""} {
  lappend databases placed $::env(PLACED_DATABASE)
}

report "Rule       standard cells plus macros over the core area"
report "           fill and decap cells (CORE_SPACER) are not counted"
report [format "Target     %.0f%% +- %.0f points, pass within \[%.0f%%, %.0f%%\] at the final database" \
  $target $tolerance [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
report ""
report [format "%-8s %12s %12s %12s %8s  %s" Stage "Cells um2" "Macros um2" "Core um2" Util Database]

foreach {stage path} $databases {
  set block [open_database $name $path]
  set result [utilization $block]
  if {![llength $result]} {
    give_up $name "$path has no core area"
  }
  lassign $result cells macros core_area percent
  report [format "%-8s %12.1f %12.1f %12.1f %7.2f%%  %s" $stage $cells $macros $core_area $percent $path]
  dict set figures $stage $percent
}

set final [dict get $figures final]
set passed [expr {abs($final - $target) <= $tolerance}]
finish $name $passed [format "%.2f%%" $final]
