# ==========================================================================
# eco_slew.tcl   Signal slew repair of a lane ECO round
# ==========================================================================

# Sourced by the lane ECO rounds; the caller has a proc note and the
# globals dbu.

# Slew of a pin at one corner, both edges
proc pin_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0.0
  }
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

# slew_repair target prefix
#   repair_design, then the loads more than 10 um from the driver of each
#   net with an input pin over target ps at SS move behind a BUFx6f beside
#   the driver: repair_design judges each net by its own estimate, which
#   leaves some nets over the limit on the extracted parasitics. Returns
#   the number of nets split.
proc slew_repair {target prefix} {
  upvar #0 dbu dbu
  repair_design
  sta::delays_invalid
  set far_master BUFx6f_ASAP7_75t_L
  set far_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [pin_slew $pin slow] <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set far_nets [get_full_name $net] $net
  }
  set far_split 0
  dict for {net_name net} $far_nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      note "Slew: $net_name has no single driver, left as it is"
      continue
    }
    set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
      if {$distance > 10 * $dbu} {
        lappend far $load
      }
    }
    if {![llength $far]} {
      set far [get_pins -of_objects $net -filter "direction == input"]
    }
    insert_buffer -load_pins $far -buffer_cell $far_master \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name ${prefix}_$far_split -net_name ${prefix}_$far_split
    note "Slew: [llength $far] loads of $net_name behind ${prefix}_$far_split"
    incr far_split
  }
  sta::delays_invalid
  return $far_split
}
