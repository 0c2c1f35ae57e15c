# ==========================================================================
# top_channels.tcl   Channel widths between lanes and strip
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name  top_channels
set limit 12.0

require_env $name {DATABASE REPORT}
set block [open_database $name $::env(DATABASE)]

# ==========================================================================
# Lanes and strip edge
# ==========================================================================

set lanes {}
set strip_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dedup_lane"} {
    dict set lanes [$inst getName] [$inst getBBox]
  } elseif {[$master isBlock]} {
    lappend strip_edges [[$inst getBBox] xMin]
  }
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend strip_edges [$boundary xMin]
  }
}

set lane_names [lsort [dict keys $lanes]]
if {$lane_names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  give_up $name "lanes are {$lane_names}, not u_lane0 to u_lane3"
}
if {![llength $strip_edges]} {
  give_up $name "the top holds no macro or region of its own, so the strip has no edge"
}
foreach lane $lane_names {
  set box($lane) [dict get $lanes $lane]
}
set strip [tcl::mathfunc::min {*}$strip_edges]

# ==========================================================================
# Channels
# ==========================================================================

# Columns and rows are measured pair by pair, so a lane moved on its own
# still shows
set channels [list \
  "u_lane0 | u_lane3"  [expr {[$box(u_lane3) xMin] - [$box(u_lane0) xMax]}] \
  "u_lane1 | u_lane2"  [expr {[$box(u_lane2) xMin] - [$box(u_lane1) xMax]}] \
  "u_lane0 / u_lane1"  [expr {[$box(u_lane1) yMin] - [$box(u_lane0) yMax]}] \
  "u_lane3 / u_lane2"  [expr {[$box(u_lane2) yMin] - [$box(u_lane3) yMax]}] \
  "u_lane2 | strip"    [expr {$strip - [$box(u_lane2) xMax]}] \
  "u_lane3 | strip"    [expr {$strip - [$box(u_lane3) xMax]}]]

report "Database   $::env(DATABASE)"
report "Rule       a channel is the gap between two lanes, or between an east"
report "           lane and the strip. The strip begins at the westmost edge"
report "           of the top's own macros and placement regions."
report [format "Strip      x = %.3f um" [microns $block $strip]]
report [format "Limit      %.1f um, and every channel must be open" $limit]
report ""
report [format "%-20s %10s  %s" Channel "Width um" Result]

set widest 0.0
set failures 0
foreach {channel width} $channels {
  set width [microns $block $width]
  set widest [expr {max($widest, $width)}]
  if {$width > $limit} {
    set result "too wide"
    incr failures
  } elseif {$width <= 0} {
    set result "closed"
    incr failures
  } else {
    set result ok
  }
  report [format "%-20s %10.3f  %s" $channel $width $result]
}

finish $name [expr {$failures == 0}] [format "%.3fum" $widest]
