# ==========================================================================
# floorplan_top.tcl   Lanes, SRAM columns and pins of the top
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Lanes and SRAMs stand on 0.432 um in x (sites, M5 and M3 tracks) and
# their M4 pins on the 0.048 um track grid in y
set grid_x 0.432
set grid_y 0.048

# ==========================================================================
# Lanes, 2 x 2 on the west side
# ==========================================================================

set band_width     5.184
set channel_width  10.368
set lane_gap       4.32

set lanes [instances_of dedup_lane]
if {[llength $lanes] != 4} {
  utl::error FLW 970 "The top needs four dedup_lane instances, found [llength $lanes]."
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set west_x  [expr {$core_left + $band_width}]
set east_x  [expr {$west_x + $lane_width + $channel_width}]
set south_y [snap_down [expr {($core_bottom + $core_top - 2 * $lane_height - $lane_gap) / 2.0}] 2.16]
set north_y [expr {$south_y + $lane_height + $lane_gap}]

if {$south_y - $core_bottom < 0 || $north_y + $lane_height > $core_top} {
  utl::error FLW 971 "Two lanes of [format %.3f $lane_height] um do not fit the core height."
}

# u_lane0 south-west, u_lane1 north-west, u_lane2 north-east, u_lane3 south-east
set lane_origins [list \
  [list $west_x $south_y] \
  [list $west_x $north_y] \
  [list $east_x $north_y] \
  [list $east_x $south_y]]
foreach inst $lanes origin $lane_origins {
  place_fixed $inst {*}$origin R0
}

# ==========================================================================
# SRAM columns in the logic strip
# ==========================================================================

# Two columns with their pin edges facing the pipeline between them. The
# west column is mirrored so that its pins, on the macro's left edge, turn
# east. Bucket macros stand at mid height, bloom macros below them.
set pipeline_width 29.9
set stack_gap      1.92

set strip_left [expr {$east_x + $lane_width + $channel_width}]
set buckets [instances_of fakeram_256x128]
set blooms  [instances_of fakeram_256x64]
if {[llength $buckets] != 4 || [llength $blooms] != 4} {
  utl::error FLW 972 "The strip needs four bucket and four bloom SRAMs, found [llength $buckets] and [llength $blooms]."
}
set sram_width    [microns [[[lindex $buckets 0] getMaster] getWidth]]
set bucket_height [microns [[[lindex $buckets 0] getMaster] getHeight]]
set bloom_height  [microns [[[lindex $blooms 0] getMaster] getHeight]]

set column_x(west) $strip_left
set column_x(east) [expr {ceil(($strip_left + $sram_width + $pipeline_width) / $grid_x - 1e-6) * $grid_x}]
set orientation(west) MY
set orientation(east) R0
if {$column_x(east) + $sram_width > $core_right} {
  utl::error FLW 973 "The SRAM columns do not fit the strip of [format %.3f [expr {$core_right - $strip_left}]] um."
}

set middle [snap_down [expr {($core_bottom + $core_top) / 2.0}] $grid_y]
set bucket_y(0) [snap_down [expr {$middle - $stack_gap / 2 - $bucket_height}] $grid_y]
set bucket_y(1) [expr {$bucket_y(0) + $bucket_height + $stack_gap}]
set bloom_y(1)  [expr {$bucket_y(0) - $stack_gap - $bloom_height}]
set bloom_y(0)  [expr {$bloom_y(1) - $stack_gap - $bloom_height}]

# Macros 0 and 1 of each kind form the west column, 2 and 3 the east
foreach kind {bucket bloom} instances [list $buckets $blooms] {
  foreach inst $instances side {west west east east} level {0 1 0 1} {
    set y [set ${kind}_y($level)]
    place_fixed $inst $column_x($side) $y $orientation($side)
  }
}

# ==========================================================================
# Pin helpers
# ==========================================================================

proc on_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($coordinate * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [microns $best]
}

# One pin at a point along an edge, as a stub of min width and 0.192 um
proc edge_pin {name edge layer_name along} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length 0.192
  set die [[ord::get_db_block] getDieArea]
  set position [on_track $layer_name $along]
  switch $edge {
    west  { set location [list [expr {$length / 2}] $position]
            set size [list $length $width] }
    east  { set location [list [expr {[microns [$die xMax]] - $length / 2}] $position]
            set size [list $length $width] }
    south { set location [list $position [expr {$length / 2}]]
            set size [list $width $length] }
    north { set location [list $position [expr {[microns [$die yMax]] - $length / 2}]]
            set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Pins spread evenly over a span, taking the layers in turn
proc spread_pins {names edge layers first last} {
  set count [llength $names]
  set pitch [expr {($last - $first) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    edge_pin $name $edge $layer [expr {$first + ($index + 0.5) * $pitch}]
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Centre of a lane pin in top coordinates
proc lane_pin_center {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 974 "[$inst getName] has no pin $pin_name."
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ==========================================================================
# West edge: write data beside the lane that takes it
# ==========================================================================

# Each top pin faces its lane pin, so the route is straight through the
# port buffer band. The west column's pins are on M4. The east column's
# are on M6, which crosses the west lane.
foreach inst $lanes lane {0 1 2 3} layer {M4 M4 M6 M6} {
  foreach iterm [$inst getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![string match wr_* $lane_pin]} {
      continue
    }
    set top_pin "wr${lane}[string range $lane_pin 2 end]"
    if {[$block findBTerm $top_pin] eq "NULL"} {
      utl::error FLW 975 "Lane pin $lane_pin of [$inst getName] has no top port $top_pin."
    }
    edge_pin $top_pin west $layer [lindex [lane_pin_center $inst $lane_pin] 1]
  }
}

# ==========================================================================
# East edge: decrements and verdicts along the SRAM columns
# ==========================================================================

set east_pins [concat [ports_matching vd_valid] [ports_matching vd_ready] [ports_matching vd_data*] \
                      [ports_matching dec_valid] [ports_matching dec_ready] [ports_matching dec_data*]]
spread_pins $east_pins east {M4 M6} $bloom_y(0) [expr {$bucket_y(1) + $bucket_height}]

# ==========================================================================
# North edge: index manager over the north-east lane and the strip
# ==========================================================================

# Only part of the index manager's record bits is driven or read. Ports
# tied to a constant or read by nothing are put at the west end, so that
# the live ones stand over the strip. Requests take M5 and fills M7, each
# spread from the east end of the edge over the north-east lane.
proc idle_port {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT"} {
    return [expr {[llength [$net getITerms]] == 0}]
  }

  # Synthesis drives a constant output through a buffer from a tie cell
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {![string match BUF* [$master getName]] || $input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc live_first {names} {
  set live {}
  set idle {}
  foreach name $names {
    if {[idle_port $name]} {
      lappend idle $name
    } else {
      lappend live $name
    }
  }
  return [concat $live $idle]
}

set north_east [expr {$core_right - 1.0}]
set north_west [expr {$east_x + 1.0}]
spread_pins [live_first [ports_matching im_req_*]]  north {M5} $north_east $north_west
spread_pins [live_first [ports_matching im_fill_*]] north {M7} $north_east $north_west

# ==========================================================================
# South edge: clocks, resets, ring and scan
# ==========================================================================

# Clocks, resets and test inputs stand under the channel between the lane
# columns, from which the tree reaches all four lanes and the strip. Pins
# are 1 um apart. The ring enters under u_lane0, its first node, and leaves
# under the strip, where the top's node is. The scan ports of each lane sit
# under its column, chains 16 to 19 under the strip.
proc south_group {names center layers} {
  set span [expr {1.0 * [llength $names]}]
  spread_pins $names south $layers [expr {$center - $span / 2}] [expr {$center + $span / 2}]
}

proc scan_ports {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set west_column_center [expr {$west_x + $lane_width / 2}]
set east_column_center [expr {$east_x + $lane_width / 2}]
set channel_center     [expr {$west_x + $lane_width + $channel_width / 2}]
set strip_center       [expr {($strip_left + $core_right) / 2}]
set ring_entry         [lindex [lane_pin_center [lindex $lanes 0] ring_in_data] 0]

south_group {ring_rst_n ring_clk clk rst_n scan_en test_mode} $channel_center {M5 M7}
south_group {ring_in_data ring_in_frame}                      $ring_entry     {M5 M7}
south_group [scan_ports {0 1 2 3 4 5 6 7}]       [expr {$west_column_center + 8}] {M5 M7}
south_group [scan_ports {8 9 10 11 12 13 14 15}] $east_column_center {M5 M7}
south_group [concat [scan_ports {16 17 18 19}] ring_out_data ring_out_frame] $strip_center {M5 M7}

# ==========================================================================
# Check
# ==========================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 976 "Port [$bterm getName] has no place on the top's edges."
  }
}

utl::info FLW 977 "Lanes at x [format %.3f $west_x] and [format %.3f $east_x], y [format %.3f $south_y] and [format %.3f $north_y]; strip from x [format %.3f $strip_left]."
