# ==========================================================================
# eco_top_round3_procs.tcl   Buffer placement and hold repair at the pin
# ==========================================================================

proc estimate {nets} {
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net $net
  }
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

proc drive_strength {master} {
  if {[regexp {^BUFx(\d+)} $master -> strength]} {
    return $strength
  }
  return 0
}

# ==========================================================================
# Buffers on setup paths
# ==========================================================================

# A buffer on a path under the margin that lies off the corridor from its
# driver to its loads moves onto the corridor's nearest point; one that
# drives at least big_loads pins is sized up to big_master. The corridor is
# the box from the driver to the nearest point of the load box, with the
# load box itself, so a repeater on a long net stays where it is.
proc place_critical_buffers {margin far big_loads big_master} {
  upvar #0 dbu dbu block block
  set done {}
  set moved 0
  set sized 0
  # Path objects do not outlive an edit, so the pins are read first
  set outputs {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  foreach pin_name $outputs {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set master [get_property $cell ref_name]
    set inst [$block findInst $name]
    if {![string match BUF* $master] || [$inst isFixed]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set box [load_box $net]
    set input_net [get_nets -of_objects [get_pins $name/A]]
    set source [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {$box eq "" || [llength $source] != 1} {
      continue
    }
    lassign [centre [sta::sta_to_db_pin $source]] sx sy
    lassign [centre [sta::sta_to_db_pin $pin]] bx by
    lassign [box_nearest $box $sx $sy] px py
    set corridor [list [expr {min($sx, $px)}] [expr {min($sy, $py)}] [expr {max($sx, $px)}] [expr {max($sy, $py)}]]
    set on_corridor [box_nearest $corridor $bx $by]
    set on_loads [box_nearest $box $bx $by]
    set to_corridor [distance [list $bx $by] $on_corridor]
    set to_loads [distance [list $bx $by] $on_loads]
    set edits {}
    if {min($to_corridor, $to_loads) > $far} {
      lassign [expr {$to_corridor <= $to_loads ? $on_corridor : $on_loads}] tx ty
      set outline [$inst getBBox]
      $inst setLocation [expr {int($tx * $dbu - ([$outline xMax] - [$outline xMin]) / 2)}] \
        [expr {int($ty * $dbu - ([$outline yMax] - [$outline yMin]) / 2)}]
      incr moved
      lappend edits [format "moved %.1f um onto its corridor" [expr {min($to_corridor, $to_loads)}]]
    }
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] >= $big_loads
        && [drive_strength $master] < [drive_strength $big_master]} {
      replace_cell $cell $big_master
      incr sized
      lappend edits "$master sized to $big_master"
    }
    if {[llength $edits]} {
      estimate [list $net $input_net]
      note "  $name: [join $edits {, }]"
    }
  }
  return [list $moved $sized]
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
# more than 40 um from its driver gets a repeater halfway
proc repeat_long_nets {target master label} {
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $target} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dedup_lane"} {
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
    insert_buffer -load_pins $pin -buffer_cell $master -location $middle -buffer_name $name -net_name $name
    estimate [list $net [get_nets -of_objects $pin]]
    note [format "Slew: %s at %.1f ps, %.0f um from its driver, repeater halfway" [get_full_name $pin] [corner_slew $pin slow] [distance $from $to]]
  }
  return $count
}
