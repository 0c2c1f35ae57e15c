# ==========================================================================
# eco_top_round7_procs.tcl   Driver clones, capture registers, marker nets
# ==========================================================================

# ==========================================================================
# Driver clones
# ==========================================================================

# Single-input driver of a net: its instance and input net, or "" when the
# driver has another signal input, drives a port or feeds a clock
proc single_input_driver {net} {
  if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![editable $driver]} {
    return ""
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [list $driver [[lindex $inputs 0] getMTerm] [[lindex $inputs 0] getNet]]
}

# Worst setup slack at SS through the output pins of the named cells, in ps
proc output_slack {names} {
  set worst 1e9
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set worst [expr {min($worst, [setup_slack_through $pin])}]
    }
  }
  if {$worst == 1e9} {
    error "output_slack: no output pin on $names"
  }
  return $worst
}

# Worst slew at SS over the load pins of the named nets, in ps
proc load_slew {nets} {
  set worst 0.0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      set worst [expr {max($worst, [corner_slew $pin slow])}]
    }
  }
  return $worst
}

# A signal net over the slew target at SS with one single-input driver
# gets a clone of the driver for the farther half of its loads, placed at
# the free place nearest their centre and fed from the driver's input net.
# A net that the router ran long on the thin layers splits in two nets of
# half its length, with no stage added. Each clone is legalized and judged
# at its place: it stays when the slack through both drivers is no worse
# and the slew at the loads falls under the target; otherwise the loads go
# back and the clone is deleted. Returns the names of the clones kept.
proc clone_for_far_loads {target label} {
  upvar #0 block block dbu dbu
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $target} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }
  set pitch [[[lindex [$block getRows] 0] getSite] getWidth]
  set kept {}
  set count 0
  dict for {name net} $nets {
    set found [single_input_driver $net]
    if {$found eq ""} {
      note "  $name: no single-input driver, left as it is"
      continue
    }
    lassign $found driver input_mterm input_net
    set from [centre [lindex [$driver getITerms] 0]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [distance $from [centre $iterm]] $iterm]
      }
    }
    if {[llength $loads] < 4} {
      note "  $name: [llength $loads] loads, left as it is"
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set far [lmap item [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $item 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
      lassign [centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    set master [$driver getMaster]
    set spans [free_spans [expr {[$master getWidth] + 4 * $pitch}]]
    set place [nearest_free_place $spans $x $y [$master getWidth] 2]
    if {$place eq ""} {
      note "  $name: no free place near [format {%.1f %.1f} $x $y]"
      continue
    }
    set before_slack [output_slack [list [$driver getName]]]
    set before_slew [load_slew [list $name]]
    set clone_name ${label}_[incr count]
    set clone [odb::dbInst_create $block $master $clone_name]
    $clone setLocation {*}$place
    $clone setPlacementStatus PLACED
    set clone_net [odb::dbNet_create $block ${clone_name}_out]
    $clone_net setSigType SIGNAL
    [$clone findITerm [$input_mterm getName]] connect $input_net
    foreach iterm [$clone getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $clone_net
      }
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $clone_net
    }
    set moved [legalize_cells [list $clone_name]]
    estimate [list [get_nets $name] [get_nets ${clone_name}_out] [get_nets [$input_net getName]]]
    set after_slack [output_slack [list [$driver getName] $clone_name]]
    set after_slew [load_slew [list $name ${clone_name}_out]]
    if {$after_slack >= $before_slack && $after_slew <= $target} {
      lappend kept $clone_name
      note [format "  %s: %s cloned for %d of %d loads, legalized %.1f um off; slack %.1f to %.1f ps, load slew %.1f to %.1f ps" \
        $name [$master getName] [llength $far] [llength $loads] $moved $before_slack $after_slack $before_slew $after_slew]
      continue
    }
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    estimate [list [get_nets $name] [get_nets [$input_net getName]]]
    note [format "  %s: clone rejected, slack %.1f to %.1f ps, load slew %.1f to %.1f ps" \
      $name $before_slack $after_slack $before_slew $after_slew]
  }
  return $kept
}

# ==========================================================================
# Capture registers
# ==========================================================================

# The registers that capture setup paths under the margin become their
# SLVT flavour: same footprint and pins, a shorter setup time. Returns the
# list of {register master} swapped.
proc swap_capture_registers {margin} {
  set db [ord::get_db]
  set swapped {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![editable $inst] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]
        || [$db findMaster ${stem}SL] eq "NULL"} {
      continue
    }
    lappend swapped [list $cell $master ${stem}SL]
  }
  set names {}
  foreach item $swapped {
    lassign $item cell master new
    replace_cell $cell $new
    lappend names [list [get_full_name $cell] $master]
  }
  sta::delays_invalid
  return $names
}

# ==========================================================================
# Router markers
# ==========================================================================

# marker_nets: eco_route.tcl
source [file join [file dirname [info script]] eco_route.tcl]

# ==========================================================================
# Port skew
# ==========================================================================

# Clock path of a register from its clock pin up to the first useful-skew
# delay stage (clk_skew_delay_*), top down; empty when there is none
proc skew_stage_path {pin} {
  set stages {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < 30} {incr step} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set stages [linsert $stages 0 $driver]
    if {[string match *clk_skew_delay_* [$driver getName]]} {
      return $stages
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Offset of a register's clock pin from the mean arrival at SS, in ps
proc port_offset {pin} {
  lassign [::clock_arrival::measure clk] name latencies means
  return [expr {1e12 * ([dict get $latencies $pin slow] - [dict get $means slow])}]
}

# Each port register later than the target behind a useful-skew delay
# stage gets the stages from that delay down to its clock pin swapped to
# SLVT, top down, one at a time until it lies within the target. Same
# footprint and pins, so the clock nets keep their wires. The swaps go back
# when the worst setup slack at SS falls under the floor. Returns the
# stages swapped.
proc shorten_skew_stages {target floor} {
  set db [ord::get_db]
  set swapped {}
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set late {}
  foreach pin [port_register_pins] {
    if {[dict exists $latencies $pin] && 1e12 * ([dict get $latencies $pin slow] - $mean) > $target} {
      lappend late $pin
    }
  }
  foreach pin $late {
    if {[port_offset $pin] <= $target} {
      continue
    }
    foreach inst [skew_stage_path $pin] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [$db findMaster ${stem}SL] eq "NULL"} {
        continue
      }
      replace_cell [get_cells [$inst getName]] ${stem}SL
      sta::delays_invalid
      lappend swapped [list [$inst getName] $master]
      if {[port_offset $pin] <= $target} {
        break
      }
    }
  }
  test_inputs func
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  test_inputs free
  if {$setup < $floor} {
    foreach item $swapped {
      replace_cell [get_cells [lindex $item 0]] [lindex $item 1]
    }
    sta::delays_invalid
    note [format "  skew stage swaps undone: setup %.1f ps under %.1f ps" $setup $floor]
    return {}
  }
  return $swapped
}
