# ==========================================================================
# eco_top_round3_procs.tcl   Buffer placement, hold repair at the pin, legalization
# ==========================================================================

# Sourced by the third and later top rounds. legalize_edited calls the
# round's own proc edited, which tells the cells that the round changed.

# The estimate of a net does not mark its delays stale: without the
# invalidation, moves were judged on the timing from before them.
proc estimate {nets} {
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

proc clamp {value low high} {
  return [expr {min(max($value, $low), $high)}]
}

proc box_nearest {box x y} {
  lassign $box x0 y0 x1 y1
  return [list [clamp $x $x0 $x1] [clamp $y $y0 $y1]]
}

# Box of a net's load pins, in um; empty for a net that reaches a port
proc load_box {net} {
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return ""
  }
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [centre [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return ""
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# ==========================================================================
# Buffers on setup paths
# ==========================================================================

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc load_median {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [centre [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

# A buffer on a path under the margin that lies more than far um from the
# box of its loads, and less than reach um (farther ones repeat a long net),
# moves to their median, the buffers nearest the endpoints first. A move stays only when the slack at the buffer's output gains and
# its input slew stays within the target.
proc place_buffers_at_loads {margin far reach slew_target} {
  upvar #0 dbu dbu block block
  # Path objects do not outlive an edit, so the cells are read first
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -corner slow] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    foreach name [lreverse $cells] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  set moved 0
  foreach name $names {
    set cell [get_cells $name]
    if {![string match BUF* [get_property $cell ref_name]]} {
      continue
    }
    set inst [$block findInst $name]
    if {[$inst isFixed]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name/Y]]
    set box [load_box $net]
    if {$box eq ""} {
      continue
    }
    lassign [centre [$inst findITerm Y]] bx by
    set gap [distance [list $bx $by] [box_nearest $box $bx $by]]
    if {$gap <= $far || $gap > $reach} {
      continue
    }
    lassign [load_median $net] tx ty
    set input_net [get_nets -of_objects [get_pins $name/A]]
    set before [get_property [get_pins $name/Y] slack_max]
    set location [$inst getLocation]
    set outline [$inst getBBox]
    $inst setLocation [expr {int($tx * $dbu - ([$outline xMax] - [$outline xMin]) / 2)}] \
      [expr {int($ty * $dbu - ([$outline yMax] - [$outline yMin]) / 2)}]
    estimate [list $net $input_net]
    set after [get_property [get_pins $name/Y] slack_max]
    set slew [corner_slew [get_pins $name/A] slow]
    if {$after <= $before || $slew > $slew_target} {
      $inst setLocation {*}$location
      estimate [list $net $input_net]
      note [format "  %s: kept, a move of %.1f um to its loads read %.1f ps (from %.1f), input slew %.1f ps" $name $gap $after $before $slew]
      continue
    }
    incr moved
    note [format "  %s: moved %.1f um to its loads' median, %.1f to %.1f ps" $name $gap $before $after]
  }
  return $moved
}

# ==========================================================================
# Hold cells on setup paths
# ==========================================================================

# A hold cell whose output reads under the setup margin steps down through
# the smaller hold cells while the hold slack at its output stays over the
# hold margin. One still under the setup margin at the smallest step that
# holds is taken out, and the hold repair below puts its delay back at the
# pins of the paths that need it. Both slacks are read in the functional
# mode; the hold repair reads the shift paths too.
proc size_down_hold_cells {hold_cells setup_margin hold_margin} {
  upvar #0 block block
  set removed {}
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hold_cells} {
      set slack [get_property [get_pins [$inst getName]/Y] slack_max]
      if {[string is double -strict $slack] && $slack < $setup_margin} {
        lappend names [$inst getName]
      }
    }
  }
  foreach name $names {
    set cell [get_cells $name]
    set pin [get_pins $name/Y]
    set start [get_property $cell ref_name]
    set before [get_property $pin slack_max]
    set kept $start
    foreach master [lreverse [lrange $hold_cells 0 [expr {[lsearch $hold_cells $start] - 1}]]] {
      replace_cell $cell $master
      if {[get_property $pin slack_min] < $hold_margin} {
        replace_cell $cell $kept
        break
      }
      set kept $master
      if {[get_property $pin slack_max] >= $setup_margin} {
        break
      }
    }
    set after [get_property $pin slack_max]
    if {$after < $setup_margin} {
      set nets [list [get_full_name [get_nets -of_objects [get_pins $name/A]]] [get_full_name [get_nets -of_objects $pin]]]
      remove_buffers $name
      estimate [lmap net $nets {set found [get_nets -quiet $net]; if {$found eq ""} continue; set found}]
      lappend removed $name
      note [format "  %s: %s taken out, setup %.1f ps at %s" $name $start $after $kept]
    } elseif {$kept ne $start} {
      note [format "  %s: %s to %s, setup %.1f to %.1f ps" $name $start $kept $before $after]
    }
  }
  return [list [llength $names] [llength $removed]]
}

# ==========================================================================
# Hold at the pin
# ==========================================================================

proc hold_slack_at {pin} {
  set worst 1e9
  foreach corner {slow typical fast} {
    set path [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
    }
  }
  return $worst
}

# Input pins along the worst hold path into a pin, over the three corners.
# A path object lives only until the next path search, so the corner is
# found first and the pins are read at once.
proc worst_hold_pins {pin} {
  set worst 1e9
  set worst_corner ""
  foreach corner {slow typical fast} {
    set path [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1]
    if {$path ne "" && [get_property [lindex $path 0] slack] < $worst} {
      set worst [get_property [lindex $path 0] slack]
      set worst_corner $corner
    }
  }
  if {$worst_corner eq ""} {
    return {}
  }
  set path [lindex [find_timing_paths -path_delay min -to $pin -corner $worst_corner -group_path_count 1] 0]
  set pins {}
  foreach point [lrange [get_property $path points] 1 end] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return $pins
}

proc setup_slack_through {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc hold_endpoints {margin} {
  set pins {}
  foreach corner {slow typical fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin] {
      dict set pins [get_full_name [$path pin]] 1
    }
  }
  return [dict keys $pins]
}

# A delay cell ahead of one load pin, grown from the smallest hold cell
# until hold at the endpoint meets the margin at every corner, or until the
# setup slack through the pin would fall under the setup margin. Returns
# the hold slack left, or "" when even the smallest cell breaks setup; that
# cell then becomes the fastest buffer, since timing queries after
# remove_buffers on a cell that insert_buffer made crashed OpenSTA.
proc delay_pin {pin endpoint hold_margin setup_margin cells fast_buffer name} {
  set iterm [sta::sta_to_db_pin $pin]
  insert_buffer -load_pins $pin -buffer_cell [lindex $cells 0] -location [centre $iterm] \
    -buffer_name $name -net_name $name
  set cell ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set cell [[$other getInst] getName]
    }
  }
  estimate [list [get_nets -of_objects $pin] [get_nets -of_objects [get_pins $cell/A]]]
  set good ""
  foreach master $cells {
    if {$master ne [get_property [get_cells $cell] ref_name]} {
      replace_cell [get_cells $cell] $master
    }
    if {[setup_slack_through $pin] < $setup_margin} {
      break
    }
    set good $master
    if {[hold_slack_at $endpoint] >= $hold_margin} {
      break
    }
  }
  if {$good eq ""} {
    replace_cell [get_cells $cell] $fast_buffer
    return ""
  }
  if {$good ne [get_property [get_cells $cell] ref_name]} {
    replace_cell [get_cells $cell] $good
  }
  return [hold_slack_at $endpoint]
}

# Each endpoint under the hold margin gets a delay cell at its own data pin
# when the pin's setup slack allows; otherwise at the pin of its worst hold
# path with the most setup slack, a branch that no setup-critical path
# shares. A pin needs the smallest cell's cost at SS (cell_cost) over the
# setup margin. Up to four cells an endpoint.
proc repair_hold_at_pins {hold_margin setup_margin cells fast_buffer label} {
  set endpoints [hold_endpoints $hold_margin]
  set count 0
  set met 0
  set left {}
  foreach name $endpoints {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      lappend left "$name (port)"
      continue
    }
    set hold [hold_slack_at $endpoint]
    set tried {}
    for {set attempt 0} {$attempt < 4 && $hold < $hold_margin} {incr attempt} {
      set target ""
      if {$name ni $tried && [setup_slack_through $endpoint] >= $setup_margin + $::hold_cell_cost} {
        set target $endpoint
      } else {
        set best -1e9
        foreach pin_name [worst_hold_pins $endpoint] {
          set pin [get_pins $pin_name]
          if {$pin_name in $tried || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
            continue
          }
          set slack [setup_slack_through $pin]
          if {$slack > $best} {
            set best $slack
            set target $pin
          }
        }
        if {$target eq "" || $best < $setup_margin + $::hold_cell_cost} {
          break
        }
      }
      set result [delay_pin $target $endpoint $hold_margin $setup_margin $cells $fast_buffer ${label}_[incr count]]
      if {$result eq ""} {
        lappend tried [get_full_name $target]
        continue
      }
      set hold $result
    }
    if {$hold >= $hold_margin} {
      incr met
    } else {
      lappend left [format "%s hold %.1f ps, setup %.1f ps" $name $hold [setup_slack_through $endpoint]]
    }
  }
  note "Hold at the pin: [llength $endpoints] endpoints under $hold_margin ps, $met met, $count delay cells"
  foreach item $left {
    note "  hold left: $item"
  }
}

# ==========================================================================
# Long nets
# ==========================================================================

# A signal net whose load sees more than the slew target at SS and lies
# more than 40 um from its driver gets a repeater halfway; the nets into
# the lanes' pins only when lanes is set
proc repeat_long_nets {target master label {lanes 0}} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $target} {
      continue
    }
    if {!$lanes && [get_property [get_cells -of_objects $pin] ref_name] eq "dedup_lane"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set from [centre [sta::sta_to_db_pin $driver]]
    set to [centre [sta::sta_to_db_pin $pin]]
    if {[distance $from $to] < 40.0} {
      continue
    }
    set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
    set name ${label}_[incr count]
    set slew [corner_slew $pin slow]
    insert_buffer -load_pins $pin -buffer_cell $master -location $middle -buffer_name $name -net_name $name
    estimate [list $net [get_nets -of_objects $pin]]
    note [format "Slew: %s at %.1f ps, %.0f um from its driver, repeater halfway (%.1f ps)" [get_full_name $pin] $slew [distance $from $to] [corner_slew $pin slow]]
  }
  return $count
}

# ==========================================================================
# Extraction
# ==========================================================================

# A move tried and taken back, or a hold cell sized and sized back, leaves
# its nets on the estimate. Every net goes back to the extraction, and each
# net that the round changed since the signatures before, and that its
# route makes again, to the estimate. Returns their count.
proc restore_extraction {spef before} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  set changed {}
  dict for {name members} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $members} {
      set net [get_nets -quiet $name]
      if {$net ne ""} {
        lappend changed $net
      }
    }
  }
  estimate $changed
  return [llength $changed]
}

# ==========================================================================
# Legalization
# ==========================================================================

# The named cells are legalized with every other cell locked, and their
# nets estimated at the places found, so that an edit is judged where it
# will stay. Returns the largest move in um.
proc legalize_cells {names} {
  upvar #0 block block dbu dbu
  set wanted {}
  foreach name $names {
    dict set wanted $name [[$block findInst $name] getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $wanted [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  set failed [catch {detailed_placement} message]
  if {$failed} {
    detailed_placement -max_displacement {150 150}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  set farthest 0.0
  dict for {name location} $wanted {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [get_nets [$net getName]]
      }
    }
  }
  estimate $nets
  return $farthest
}

# ==========================================================================
# Buffers of high fanout on setup paths
# ==========================================================================

proc drive_strength {master} {
  if {[regexp {^BUFx(\d+)} $master -> strength]} {
    return $strength
  }
  return 0
}

# A buffer on a path under the margin that drives at least big_loads pins
# and is weaker than big_master is sized up to it, legalized, and judged at
# the place found: it stays when the slack at its output gains and its
# input slew stays within the target, and goes back otherwise. Returns the
# number sized.
proc size_up_buffers {margin big_loads big_master slew_target} {
  upvar #0 block block
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
  }
  set sized 0
  foreach name $names {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set inst [$block findInst $name]
    if {![string match BUF* $master] || [$inst isFixed] || [drive_strength $master] >= [drive_strength $big_master]} {
      continue
    }
    set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]]
    if {$loads < $big_loads} {
      continue
    }
    set before [get_property [get_pins $name/Y] slack_max]
    set location [$inst getLocation]
    replace_cell $cell $big_master
    set moved [legalize_cells [list $name]]
    set after [get_property [get_pins $name/Y] slack_max]
    set slew [corner_slew [get_pins $name/A] slow]
    if {$after <= $before || $slew > $slew_target} {
      replace_cell $cell $master
      $inst setLocation {*}$location
      legalize_cells [list $name]
      note [format "  %s: kept as %s, %s read %.1f ps (from %.1f), input slew %.1f ps" $name $master $big_master $after $before $slew]
      continue
    }
    incr sized
    note [format "  %s: %s with %d loads sized to %s, legalized %.1f um off, %.1f to %.1f ps" $name $master $loads $big_master $moved $before $after]
  }
  return $sized
}

# The estimate of a single net needs the resizer set up, which an edit or a
# whole estimate does. The whole estimate is read back from the extraction.
proc set_up_estimates {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

# New, resized and moved cells are legalized with every other cell locked
proc legalize_edited {} {
  upvar #0 block block
  set locked {}
  set movable 0
  foreach inst [$block getInsts] {
    if {![edited $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr movable
    }
  }
  set_placement_padding -global -left 1 -right 1
  if {[catch {detailed_placement} message]} {
    note "Legalization with the default search failed ($message), widened to 150 um"
    detailed_placement -max_displacement {150 150}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $movable
}

# Each net whose pins changed or moved is made again while the incremental
# route runs, so that it gets a guide even when all its pins lie in one
# global-routing cell. Marked in place, such nets got none and were left
# open.
proc remake_nets {names} {
  upvar #0 block block
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set fresh [odb::dbNet_create $block "${name}_remade"]
    $fresh setSigType [$net getSigType]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $fresh setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
}
