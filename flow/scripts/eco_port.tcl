# ==========================================================================
# eco_port.tcl   Port register clock arrivals of a lane ECO round
# ==========================================================================

# Sourced by the lane ECO rounds after the SDC is read; the caller has a
# proc note and the global block.

# Port registers of clk: pin name to {offset from the mean arrival in ps at
# SS, 1 for a register behind an input}
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set from_inputs [lmap cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {get_full_name $cell}]
  set to_outputs [lmap cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {get_full_name $cell}]
  set offsets {}
  foreach cell [lsort -unique [concat $from_inputs $to_outputs]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq "" || ![dict exists $latencies $pin]} {
      continue
    }
    dict set offsets [get_full_name $pin] [list [expr {1e12 * ([dict get $latencies $pin slow] - $mean)}] \
      [expr {$cell in $from_inputs}]]
  }
  return $offsets
}

# Clock gate above a register clock pin through buffers, or ""
proc clock_gate_of {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  for {set level 0} {$level < 12} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Estimates of the nets on both sides of the buffer above a moved clock
# pin
proc port_estimate {buffer_name} {
  foreach side {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $buffer_name/$side]]
  }
  sta::delays_invalid
}

# Late ungated port registers up the tree
#   A port register more than target ps after the mean at SS moves its
#   clock pin above the buffer that drives it, at most twice. A move that
#   puts it more than target ps early is taken back.
proc port_register_lift {target} {
  upvar #0 block block
  set touched {}
  dict for {pin_name figures} [port_offsets] {
    set offset [lindex $figures 0]
    if {$offset <= $target} {
      continue
    }
    if {[clock_gate_of $pin_name] ne ""} {
      note [format "Port register %s: %.1f ps after the mean behind a clock gate, left as it is" $pin_name $offset]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    for {set level 0} {$level < 2 && $offset > $target} {incr level} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        note [format "Port register %s: no buffer above %s, left at %.1f ps" $pin_name [$net getName] $offset]
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      set buffer_name [[$driver getInst] getName]
      $iterm disconnect
      $iterm connect $up
      port_estimate $buffer_name
      set trial [lindex [dict get [port_offsets] $pin_name] 0]
      if {$trial < -$target} {
        $iterm disconnect
        $iterm connect $net
        port_estimate $buffer_name
        note [format "Port register %s: a move onto %s would put it %.1f ps before the mean, taken back" $pin_name [$up getName] [expr {-$trial}]]
        break
      }
      note [format "Port register %s: clock pin from %s onto %s, %.1f to %.1f ps after the mean" \
        $pin_name [$net getName] [$up getName] $offset $trial]
      lappend touched [$net getName] [$up getName]
      set offset $trial
    }
  }
  return [lsort -unique $touched]
}
