# ==========================================================================
# eco_top_round6_procs.tcl   Threshold-voltage swaps and sizing in place
# ==========================================================================

# Net signatures as net_signatures gives them, but blind to the threshold
# voltage of each master: the L, R and SL flavours of a cell have the same
# pins and differ only in their implant layers, so a swap between them
# leaves every route as it is.
proc net_signatures_flavour_blind {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} stem
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/$stem"
    }
    dict set signatures [$net getName] [lsort $members]
  }
  return $signatures
}

# Cells with an output on a setup path under the margin at SS, up to
# path_count paths an endpoint
proc setup_path_cells {margin path_count} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
                  -endpoint_path_count $path_count -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return [dict values $cells]
}

# A cell that the ECO may change: placed, not fixed, not a hold cell and
# not on a clock net
proc editable {inst} {
  if {[$inst isFixed] || [string match HB* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# ==========================================================================
# Threshold voltage
# ==========================================================================

# Every editable cell on a setup path under the margin, registers too,
# becomes its SLVT flavour, pass after pass until none is left. The
# footprint and pins stay, so no cell moves and no net is routed again.
# Returns the list of {cell master} swapped.
proc swap_to_slvt {margin path_count max_passes} {
  set db [ord::get_db]
  set swapped {}
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set count 0
    foreach cell [setup_path_cells $margin $path_count] {
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      if {![editable $inst] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      if {[$db findMaster ${stem}SL] eq "NULL"} {
        continue
      }
      replace_cell $cell ${stem}SL
      lappend swapped [list [get_full_name $cell] $master]
      incr count
    }
    sta::delays_invalid
    note [format "  SLVT pass %d: %d cells" $pass $count]
    if {!$count} {
      break
    }
  }
  return $swapped
}

# ==========================================================================
# Sizing in place
# ==========================================================================

# Free space in each row: the cells of the row by their lower edge, sorted
# along x. Fill cells count as free.
proc row_occupancy {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

# Free span around a cell in its row, in database units: the right edge of
# the cell to its left and the left edge of the cell to its right
proc free_span {rows inst} {
  set box [$inst getBBox]
  set cells [dict get $rows [$box yMin]]
  set index [lsearch -exact -index 2 $cells [$inst getName]]
  set low [[[ord::get_db_block] getCoreArea] xMin]
  set high [[[ord::get_db_block] getCoreArea] xMax]
  if {$index > 0} {
    set low [lindex $cells [expr {$index - 1}] 1]
  }
  if {$index + 1 < [llength $cells]} {
    set high [lindex $cells [expr {$index + 1}] 0]
  }
  return [list $low $high]
}

# Stronger masters of a cell's function in its own flavour, narrowest
# first: the same name up to its drive strength, the same pins, and not
# barred from use
proc stronger_masters {cell} {
  set db [ord::get_db]
  set master [get_property $cell ref_name]
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> family flavour]} {
    return {}
  }
  set own [$db findMaster $master]
  set pins {}
  foreach mterm [$own getMTerms] {
    lappend pins [$mterm getName]
  }
  set pins [lsort $pins]
  set found {}
  foreach library [$db getLibs] {
    foreach other [$library getMasters] {
      set name [$other getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name] || [$other getWidth] <= [$own getWidth]} {
        continue
      }
      set other_pins {}
      foreach mterm [$other getMTerms] {
        lappend other_pins [$mterm getName]
      }
      set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
      if {[lsort $other_pins] ne $pins || $lib_cell eq "" || [get_property $lib_cell dont_use]} {
        continue
      }
      lappend found [list $name [$other getWidth]]
    }
  }
  return [lsort -integer -index 1 [lsort -unique $found]]
}

# The editable cells on setup paths under the margin, worst output slack
# first, up to a count, try the smallest and the largest of their stronger
# masters that fit in the free span around them, without moving any other
# cell; each keeps the one that gives the most slack at its output. Nets
# keep their extracted parasitics, since a pin moves by at most the growth
# of its cell. Returns the number of cells sized.
proc size_in_place {margin path_count count} {
  upvar #0 block block
  set rows [row_occupancy]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set sized 0
  set order {}
  foreach cell [setup_path_cells $margin $path_count] {
    set inst [sta::sta_to_db_inst $cell]
    if {![editable $inst] || [string match *DFF* [get_full_name $cell]]} {
      continue
    }
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {$output ne ""} {
      lappend order [list $cell [get_property $output slack_max]]
    }
  }
  foreach item [lrange [lsort -real -index 1 $order] 0 [expr {$count - 1}]] {
    set cell [lindex $item 0]
    set inst [sta::sta_to_db_inst $cell]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set master [get_property $cell ref_name]
    lassign [$inst getLocation] x y
    lassign [free_span $rows $inst] low high
    set best_master $master
    set best_x $x
    set best_slack [get_property $output slack_max]
    # The smallest stronger master that fits and the largest
    set fitting {}
    foreach candidate [stronger_masters $cell] {
      if {$high - $low >= [lindex $candidate 1]} {
        lappend fitting $candidate
      }
    }
    foreach candidate [lsort -unique [list [lindex $fitting 0] [lindex $fitting end]]] {
      if {$candidate eq ""} {
        continue
      }
      lassign $candidate name width
      # Keep the cell's left edge where it can, else shift it left by
      # whole sites
      set new_x $x
      if {$x + $width > $high} {
        set new_x [expr {$x - (($x + $width - $high + $pitch - 1) / $pitch) * $pitch}]
      }
      if {$new_x < $low} {
        continue
      }
      $inst setLocation $new_x $y
      replace_cell $cell $name
      set slack [get_property $output slack_max]
      if {$slack > $best_slack + 0.5} {
        set best_master $name
        set best_x $new_x
        set best_slack $slack
      }
    }
    if {[get_property $cell ref_name] ne $best_master} {
      replace_cell $cell $best_master
    }
    $inst setLocation $best_x $y
    if {$best_master ne $master} {
      incr sized
      set box [$inst getBBox]
      set cells [dict get $rows [$box yMin]]
      set index [lsearch -exact -index 2 $cells [$inst getName]]
      dict set rows [$box yMin] [lreplace $cells $index $index [list [$box xMin] [$box xMax] [$inst getName]]]
      note [format "  %s: %s to %s in place, %.1f ps at its output" [get_full_name $cell] $master $best_master $best_slack]
    }
  }
  return $sized
}

# ==========================================================================
# Hold cells on setup paths
# ==========================================================================

# A load of a hold cell whose setup slack is under the margin moves to the
# hold cell's input net, so that the delay stays only on the branches that
# need it; a hold cell left without loads is deleted after the timing
# work. Hold at the pin then mends the endpoints behind the moved loads on
# branches of their own. Returns the number of loads moved.
proc move_loads_ahead_of_hold_cells {margin hold_cells} {
  upvar #0 block block
  # Every load is judged on the timing before any move
  set moves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hold_cells} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL" || [$output_net getBTerms] ne ""} {
      continue
    }
    if {[setup_slack_through [get_pins [$inst getName]/Y]] >= $margin} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [$output_net getName]] -filter "direction == input"] {
      set slack [setup_slack_through $pin]
      if {$slack < $margin} {
        lappend moves [list $inst $pin $slack]
      }
    }
  }
  set emptied {}
  foreach move $moves {
    lassign $move inst pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set output_net [[$inst findITerm Y] getNet]
    set input_net [[$inst findITerm A] getNet]
    $iterm disconnect
    $iterm connect $input_net
    note [format "  %s (%.1f ps) moved ahead of %s" [get_full_name $pin] $slack [$inst getName]]
    set loads 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      lappend emptied [$inst getName]
    }
  }
  # The moved nets are estimated by restore_changed_connections
  # remove_buffers on such a cell stops the estimator (EST-0104), so the
  # cells are deleted once timing is done, by delete_cells
  set ::hold_cells_emptied [lsort -unique $emptied]
  return [llength $moves]
}

# ==========================================================================
# Extraction
# ==========================================================================

# Each net's pins by name only: a net whose pins are the same keeps its
# extracted parasitics when its cells change flavour or size in place
proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set connections [$net getName] [lsort $members]
  }
  return $connections
}

# Every net back on the extraction, and each net whose pins changed since
# the connections before on the estimate. Returns their number.
proc restore_changed_connections {spef before} {
  # A whole estimate first: after edits made in the database or by
  # replace_cell, the next insertion or removal stopped the estimator on an
  # inconsistent state (EST-0104), and a whole estimate sets it afresh
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
  set changed {}
  dict for {name members} [net_connections] {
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

proc flavour_blind {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} stem
  return $stem
}

# ==========================================================================
# Repeaters along the channels
# ==========================================================================

# Free spans of the rows at least min_width wide, in database units, as
# {x_low x_high y}. The rows stop at the macros, so no span lies over one.
proc free_spans {min_width} {
  upvar #0 block block
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set inside {}
    if {[dict exists $cells $y]} {
      foreach cell [dict get $cells $y] {
        if {[lindex $cell 1] > [$box xMin] && [lindex $cell 0] < [$box xMax]} {
          lappend inside $cell
        }
      }
    }
    set x [$box xMin]
    foreach cell [lsort -integer -index 0 $inside] {
      if {[lindex $cell 0] - $x >= $min_width} {
        lappend spans [list $x [lindex $cell 0] $y]
      }
      set x [expr {max($x, [lindex $cell 1])}]
    }
    if {[$box xMax] - $x >= $min_width} {
      lappend spans [list $x [$box xMax] $y]
    }
  }
  return $spans
}

# Site-aligned place for a cell of the given width in the free span
# nearest a point, in um, with pad sites left free on either side
proc nearest_free_place {spans x y width pad} {
  upvar #0 dbu dbu block block
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set need [expr {$width + 2 * $pad * $pitch}]
  set best ""
  set best_distance 1e12
  foreach span $spans {
    lassign $span low high row_y
    if {$high - $low < $need} {
      continue
    }
    set first [expr {$low + $pad * $pitch}]
    set last [expr {$high - $pad * $pitch - $width}]
    set place [expr {min(max(int($x * $dbu) - $width / 2, $first), $last)}]
    set place [expr {$first + (($place - $first) / $pitch) * $pitch}]
    set distance [expr {abs($place + $width / 2 - $x * $dbu) + abs($row_y - $y * $dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $place $row_y]
    }
  }
  return $best
}

proc macro_boxes {} {
  upvar #0 block block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc over_macro {boxes x y} {
  upvar #0 dbu dbu
  set x [expr {$x * $dbu}]
  set y [expr {$y * $dbu}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + $dbu && $x < $x1 - $dbu && $y > $y0 + $dbu && $y < $y1 - $dbu} {
      return 1
    }
  }
  return 0
}

# A point at a distance along a path of corners, in um
proc point_along {corners distance} {
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [distance $a $b]
    if {$distance <= $length || $b eq [lindex $corners end]} {
      set t [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {[lindex $a 0] + $t * ([lindex $b 0] - [lindex $a 0])}] \
                   [expr {[lindex $a 1] + $t * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# A net over the slew target at a load pin 40 um or more from its driver,
# such as a net into a lane pin, runs along the channels beside the lanes. Of the two L-shaped routes from driver to pin,
# the one with fewer points over a macro is taken, and repeaters go at equal
# steps along it, one for each started 100 um after the first, each at the
# free place nearest its point. A point halfway on the straight line, as
# the fourth round took it, could lie over a lane and was legalized up to
# 36.7 um away. Returns the names of the repeaters.
proc repeat_along_channels {target master label} {
  upvar #0 block block dbu dbu
  set width [[[ord::get_db] findMaster $master] getWidth]
  set spans [free_spans [expr {$width + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]
  set boxes [macro_boxes]
  set names {}
  set count 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $target} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength $driver] == 1} {
      set from [centre [sta::sta_to_db_pin $driver]]
    } elseif {[llength $driver] == 0 && [llength [$db_net getBTerms]] == 1} {
      # An input port drives the whole net through its driving cell alone,
      # as where a hold cell ahead of a lane came out (input1034/A, 325 ps)
      set port_box [[lindex [$db_net getBTerms] 0] getBBox]
      set from [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
        [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
    } else {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set to [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set length [distance $from $to]
    if {$length < 40.0} {
      continue
    }
    set best ""
    set best_over 1e9
    foreach corner [list [list [lindex $from 0] [lindex $to 1]] [list [lindex $to 0] [lindex $from 1]]] {
      set corners [list $from $corner $to]
      set over 0
      for {set step 5.0} {$step < $length} {set step [expr {$step + 5.0}]} {
        incr over [over_macro $boxes {*}[point_along $corners $step]]
      }
      if {$over < $best_over} {
        set best_over $over
        set best $corners
      }
    }
    set repeaters [expr {max(1, int(ceil($length / 100.0)) - 1)}]
    set slew [corner_slew $pin slow]
    # Nearest the pin first, so that each repeater drives the one after it
    set load $pin
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set point [point_along $best [expr {$length * $index / ($repeaters + 1.0)}]]
      set place [nearest_free_place $spans {*}$point $width 2]
      if {$place eq ""} {
        note "  no free place near $point for [get_full_name $pin]"
        break
      }
      set name ${label}_[incr count]
      insert_buffer -load_pins $load -buffer_cell $master \
        -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
        -buffer_name $name -net_name $name
      set inst [[[sta::sta_to_db_pin $load] getNet] getITerms]
      foreach other $inst {
        if {[$other isOutputSignal]} {
          set new [$other getInst]
        }
      }
      $new setLocation {*}$place
      lappend names [$new getName]
      set load [get_pins [$new getName]/A]
      # The span taken is no longer free
      set spans [free_spans [expr {$width + 4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]
    }
    note [format "  %s at %.1f ps, %.0f um from its driver: %d repeaters along the channel" [get_full_name $pin] $slew $length $repeaters]
  }
  return $names
}

# Deletes cells whose output drives nothing, with their output nets
proc delete_cells {names} {
  upvar #0 block block
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    note "  $name left without loads and deleted"
  }
}
