# ==========================================================================
# floorplan_lane.tcl   Lane pins by edge, in bus order
# ==========================================================================

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pins stand on every fourth track, so each has a free track on both sides
# for its via and the neighbour's
set pin_pitch 0.192
set pin_length 0.192

proc track_position {layer_name coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set positions [expr {[[$grid getTechLayer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $positions 0]
  foreach position $positions {
    if {abs($position - $target) < abs($best - $target)} {
      set best $position
    }
  }
  return [expr {double($best) / $dbu}]
}

proc place_edge {names edge layer center pitch length} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {double([$die xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set span [expr {$pitch * ([llength $names] - 1)}]
  set position [expr {$center - $span / 2.0}]
  foreach name $names {
    set on_track [track_position $layer $position]
    switch $edge {
      west  { set location [list [expr {$length / 2.0}] $on_track]
              set size [list $length 0.024] }
      east  { set location [list [expr {$die_width - $length / 2.0}] $on_track]
              set size [list $length 0.024] }
      south { set location [list $on_track [expr {$length / 2.0}]]
              set size [list 0.024 $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ==========================================================================
# West edge: write data
# ==========================================================================

# The ingress sits at the west edge at mid height, beside the first staging
# macro's pin edge, and feeds all three macros from there
set write_pins [concat wr_valid wr_ready wr_last [bus wr_ctx 2] [bus wr_data 128]]
place_edge $write_pins west M4 [expr {$die_height / 2.0}] $pin_pitch $pin_length

# ==========================================================================
# East edge: fingerprint records and lane number
# ==========================================================================

# The staging macros stand at mid height (macros_lane.tcl) and macro 2
# reaches the east edge, so the egress pins are centred on the band of rows
# below them
set macro_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set core [$block getCoreArea]
set core_height [expr {double([$core yMax] - [$core yMin]) / $dbu}]
set record_center [expr {double([$core yMin]) / $dbu + ($core_height - $macro_height) / 4.0}]
set record_pins [concat fp_valid fp_ready [bus fp_data 284] [bus lane_id 2]]
place_edge $record_pins east M4 $record_center $pin_pitch $pin_length

# ==========================================================================
# South edge: clocks, resets, ring and scan
# ==========================================================================

# clk stands in the middle for the tree's root, the ring pins at the ends
# of the group so that the ring passes through the lane from west to east
set south_pitch 1.008
set south_pins [concat ring_in_data ring_in_frame ring_rst_n ring_clk scan_in\[3\] scan_out\[3\] \
                       test_mode scan_en rst_n clk \
                       scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\] scan_in\[2\] scan_out\[2\] \
                       ring_out_data ring_out_frame]
place_edge $south_pins south M5 [expr {$die_width / 2.0}] $south_pitch $pin_length

# ==========================================================================
# Check
# ==========================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 901 "Pin [$bterm getName] has no place on the lane's edges."
  }
}
