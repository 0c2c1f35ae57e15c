# ==========================================================================
# floorplan_top.tcl   Top database against the floorplan rules
# ==========================================================================

foreach name {DATABASE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "floorplan_top: $name is not set"
    exit 2
  }
}
if {![file exists $::env(DATABASE)]} {
  puts stderr "floorplan_top: no database $::env(DATABASE)"
  exit 2
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set failures {}
set notes {}
proc fail {message} {
  lappend ::failures $message
}
proc note {message} {
  lappend ::notes $message
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Rules
set aspect_target     1.4
set aspect_tolerance  0.01
set channel_limit     12.0
set band_limits       {4.0 6.0}
set row_stack_minimum 14.0
set edge_layers {
  west  {M4 M6}
  east  {M4 M6}
  north {M5 M7}
  south {M5 M7}
}
set port_edges {
  wr*       west
  dec_*     east
  vd_*      east
  im_*      north
  clk       south
  rst_n     south
  ring_*    south
  scan_*    south
  test_mode south
}

# ==========================================================================
# Outline
# ==========================================================================

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
note [format "core %.3f x %.3f um, height over width %.4f" $core_width $core_height $aspect]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  fail [format "core aspect %.4f is not %.2f within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
}

# ==========================================================================
# Lanes
# ==========================================================================

set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dedup_lane"} {
    dict set lanes [$inst getName] $inst
  } elseif {[string match fakeram_* $master]} {
    lappend srams $inst
  }
}

set lane_names [lsort [dict keys $lanes]]
if {$lane_names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  fail "lanes are {$lane_names}, not u_lane0 to u_lane3"
}

if {$lane_names eq {u_lane0 u_lane1 u_lane2 u_lane3} && [llength $srams] > 0} {
  foreach name $lane_names {
    set inst [dict get $lanes $name]
    set box($name) [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      fail "$name is in [$inst getOrient], not R0"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    note "$name at [box_text $box($name)]"
  }

  # 0 south-west, 1 north-west, 2 north-east, 3 south-east
  set column_ok [expr {[$box(u_lane0) xMin] == [$box(u_lane1) xMin] && [$box(u_lane2) xMin] == [$box(u_lane3) xMin] &&
                       [$box(u_lane0) xMax] < [$box(u_lane3) xMin]}]
  set row_ok [expr {[$box(u_lane0) yMin] == [$box(u_lane3) yMin] && [$box(u_lane1) yMin] == [$box(u_lane2) yMin] &&
                    [$box(u_lane0) yMax] < [$box(u_lane1) yMin]}]
  if {!$column_ok || !$row_ok} {
    fail "lanes are not a 2 x 2 array with u_lane0 SW, u_lane1 NW, u_lane2 NE and u_lane3 SE"
  }

  set strip_left [lindex [lsort -integer [lmap inst $srams {[$inst getBBox] xMin}]] 0]
  set lanes_right [lindex [lsort -integer [lmap name $lane_names {[set box($name)] xMax}]] end]
  if {$lanes_right >= $strip_left} {
    fail "lanes reach into the logic strip"
  }

  # --------------------------------------------------------------------------
  # Channels and band
  # --------------------------------------------------------------------------

  set channels [list \
    "lane columns"          [expr {[$box(u_lane3) xMin] - [$box(u_lane0) xMax]}] \
    "west lane rows"        [expr {[$box(u_lane1) yMin] - [$box(u_lane0) yMax]}] \
    "east lane rows"        [expr {[$box(u_lane2) yMin] - [$box(u_lane3) yMax]}] \
    "east lanes and strip"  [expr {$strip_left - max([$box(u_lane2) xMax], [$box(u_lane3) xMax])}]]
  foreach {channel width} $channels {
    set width [um $width]
    note [format "channel %-22s %.3f um" $channel $width]
    if {$width > $channel_limit} {
      fail [format "channel %s is %.3f um wide, over %.1f" $channel $width $channel_limit]
    }
    if {$width <= 0} {
      fail [format "channel %s is closed (%.3f um)" $channel $width]
    }
  }
  # Channel content, for the record: taps, repeaters and registers belong
  # there, other logic only as a note
  set regions [list \
    band           [$core xMin]          [$box(u_lane0) xMin] \
    "lane channel" [$box(u_lane0) xMax]  [$box(u_lane3) xMin] \
    "strip channel" [$box(u_lane3) xMax] $strip_left \
    strip          $strip_left           [$core xMax]]
  foreach {region left right} $regions {
    set counts [dict create taps 0 buffers 0 registers 0 other 0]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set inst_box [$inst getBBox]
      set center [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      if {$center < $left || $center >= $right} {
        continue
      }
      set name [$master getName]
      if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        dict incr counts buffers
      } elseif {[$master isSequential] || [string match ICG* $name]} {
        dict incr counts registers
      } else {
        dict incr counts other
      }
    }
    note [format "%-14s taps %5d  repeaters %5d  registers %5d  other %5d" $region \
      [dict get $counts taps] [dict get $counts buffers] [dict get $counts registers] [dict get $counts other]]
  }

  set band [um [expr {[$box(u_lane0) xMin] - [$core xMin]}]]
  note [format "west band %.3f um" $band]
  if {$band < [lindex $band_limits 0] || $band > [lindex $band_limits 1]} {
    fail [format "west band is %.3f um, outside %s" $band $band_limits]
  }
}

# ==========================================================================
# SRAM columns
# ==========================================================================

# The pin edge of each SRAM must face the middle between the two columns
if {[llength $srams] != 8} {
  fail "the strip holds [llength $srams] SRAMs, not 8"
} else {
  set centers [lmap inst $srams {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}}]
  set middle_x [expr {([tcl::mathfunc::min {*}$centers] + [tcl::mathfunc::max {*}$centers]) / 2.0}]
  set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set bucket_bottom {}
  set bucket_top {}
  set bloom_top {}

  foreach inst $srams {
    set inst_box [$inst getBBox]
    set center_x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2.0}]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    }
    set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    if {abs($pins_mean - $middle_x) >= abs($center_x - $middle_x)} {
      fail "[$inst getName] ([$inst getOrient]) turns its pin edge away from the strip's middle"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend bucket_bottom [$inst_box yMin]
      lappend bucket_top [$inst_box yMax]
    } else {
      lappend bloom_top [$inst_box yMax]
    }
  }

  set buckets_low  [tcl::mathfunc::min {*}$bucket_bottom]
  set buckets_high [tcl::mathfunc::max {*}$bucket_top]
  if {$core_middle_y < $buckets_low || $core_middle_y > $buckets_high} {
    fail "the bucket SRAMs do not stand at mid height"
  }
  if {[tcl::mathfunc::max {*}$bloom_top] > $buckets_low} {
    fail "a bloom SRAM stands above the lowest bucket SRAM"
  }
  note [format "SRAM columns face x = %.3f um" [um $middle_x]]
}

# ==========================================================================
# Rows beside macros
# ==========================================================================

# No row may stand in a gap of less than 14 um above or below a macro
set macros [concat [dict values $lanes] $srams]
set minimum [expr {round($row_stack_minimum * $dbu)}]
foreach inst $macros {
  set inst_box [$inst getBBox]
  set below [$core yMin]
  set above [$core yMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$inst_box xMin] || [$other_box xMin] >= [$inst_box xMax]} {
      continue
    }
    if {[$other_box yMax] <= [$inst_box yMin]} {
      set below [expr {max($below, [$other_box yMax])}]
    }
    if {[$other_box yMin] >= [$inst_box yMax]} {
      set above [expr {min($above, [$other_box yMin])}]
    }
  }
  set gaps {}
  if {[$inst_box yMin] - $below < $minimum} {
    lappend gaps [list $below [$inst_box yMin]]
  }
  if {$above - [$inst_box yMax] < $minimum} {
    lappend gaps [list [$inst_box yMax] $above]
  }
  foreach gap $gaps {
    lassign $gap low high
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $high && [$row_box yMax] > $low &&
          [$row_box xMin] < [$inst_box xMax] && [$row_box xMax] > [$inst_box xMin]} {
        fail "row [$row getName] stands in a gap of [format %.3f [um [expr {$high - $low}]]] um beside [$inst getName]"
        break
      }
    }
  }
}

# ==========================================================================
# Pins
# ==========================================================================

set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $port_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name belongs to no interface of the floorplan"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set edges {}
      if {[$pin_box xMin] == [$die xMin]} { lappend edges west }
      if {[$pin_box xMax] == [$die xMax]} { lappend edges east }
      if {[$pin_box yMin] == [$die yMin]} { lappend edges south }
      if {[$pin_box yMax] == [$die yMax]} { lappend edges north }
      if {$edges ne [list $wanted] || $layer ni [dict get $edge_layers $wanted]} {
        incr misplaced
        if {$misplaced <= 10} {
          fail "port $name is on {$edges} in $layer, not on the $wanted edge in [dict get $edge_layers $wanted]"
        }
      }
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] further ports are off their edge or layer"
}

# ==========================================================================
# Routing and supply layers
# ==========================================================================

set signal_layers {M2 M3 M4 M5 M6 M7}
set min_layer [$block getMinRoutingLayer]
set max_layer [$block getMaxRoutingLayer]
if {$min_layer > 0 && $max_layer > 0} {
  set min_name [[$tech findRoutingLayer $min_layer] getName]
  set max_name [[$tech findRoutingLayer $max_layer] getName]
  note "signal routing layers $min_name to $max_name"
  if {$min_name ne [lindex $signal_layers 0] || $max_name ne [lindex $signal_layers end]} {
    fail "signal routing is set to $min_name to $max_name, not M2 to M7"
  }
} else {
  fail "the database holds no signal routing layers"
}

set wired_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia]} {
      dict set wired_layers [[$shape getTechLayer] getName] 1
    }
  }
}
foreach layer [dict keys $wired_layers] {
  if {$layer ni $signal_layers} {
    fail "signal wires on $layer"
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set supply_layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M6 M7 M8 M9} {
    if {![dict exists $supply_layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Database   $::env(DATABASE)"
foreach line $notes {
  puts $report "  $line"
}
puts $report "Failures   [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

foreach line $notes {
  puts "floorplan_top: $line"
}
foreach failure $failures {
  puts "floorplan_top: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "floorplan_top: PASS"
exit 0
