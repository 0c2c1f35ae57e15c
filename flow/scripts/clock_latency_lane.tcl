# ==========================================================================
# clock_latency_lane.tcl   Lane clock insertion delay and slack, one corner
# ==========================================================================

foreach name {LIBERTY_TCL CORNER_NAME LANE_DB LANE_SDC LAYER_RC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_latency_lane: $name is not set"
    exit 2
  }
}
set corner $::env(CORNER_NAME)

# ==========================================================================
# Design, one corner
# ==========================================================================

# Only this corner's Liberty is read, since a session with several corners
# mixes them in clock arrivals
set libraries 0
set channel [open $::env(LIBERTY_TCL)]
foreach line [split [read $channel] "\n"] {
  if {[regexp "^read_liberty -corner $corner (\\S+)" $line -> library]} {
    read_liberty $library
    incr libraries
  }
}
close $channel
if {!$libraries} {
  puts stderr "clock_latency_lane: no Liberty for corner $corner"
  exit 2
}

read_db $::env(LANE_DB)
source $::env(LAYER_RC)
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ==========================================================================
# Arrivals
# ==========================================================================

# Latency of the rising edge at a clock pin, midway between early and late
proc latency {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list $count [expr {$sum / $count}] [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $::env(REPORT) w]
puts $report "Corner      $corner"
puts $report "Database    $::env(LANE_DB)"
puts $report "Parasitics  $parasitics"
puts $report ""
puts $report [format "%-10s %-10s %7s %9s %9s %9s %9s" Clock Sinks Count Mean Min Max Spread]

foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match fakeram* [get_property $cell ref_name]]} {
      lappend macros [latency $pin]
    } else {
      lappend registers [latency $pin]
    }
  }
  foreach {kind values} [list registers $registers macros $macros] {
    lassign [summary $values] count mean low high
    if {!$count} {
      continue
    }
    puts $report [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind $count $mean $low $high [expr {$high - $low}]]
  }
}

# ==========================================================================
# Slack at this corner
# ==========================================================================

# The timer returns seconds
puts $report ""
puts $report [format "%-24s %9.1f" "Setup WNS (ps)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $report [format "%-24s %9.1f" "Setup TNS (ps)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $report [format "%-24s %9.1f" "Hold WNS (ps)" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $report [format "%-24s %9.1f" "Hold TNS (ps)" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $report
utl::info FLW 980 "Clock insertion delay at $corner written to $::env(REPORT)."
