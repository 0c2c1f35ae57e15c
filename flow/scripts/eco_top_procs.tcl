# ==========================================================================
# eco_top_procs.tcl   Figures and edit helpers of the top ECO rounds
# ==========================================================================

proc note {text} {
  upvar #0 report report
  puts $report $text
  flush $report
  puts $text
}

# ==========================================================================
# Figures
# ==========================================================================

proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0.0
  }
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

# Clock pins of standard-cell registers; the lanes and SRAMs are left out,
# as sign-off leaves them out of the clock slew count
proc clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference ne "dedup_lane" && ![string match fakeram* $reference]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Registers that take an input port or drive an output port, as sign-off
# counts them for port skew, with their clock pins
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Worst distance of a clk port register from the clock's mean arrival, in
# ps, with the register's pin
proc port_skew {corner} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means $corner]
  set worst 0.0
  set worst_pin ""
  foreach pin [port_register_pins] {
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {abs([dict get $latencies $pin $corner] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  return [list [expr {1e12 * $worst}] $worst_pin]
}

# The flow SDC leaves scan_en and test_mode free, which times the scan
# hops at the functional clock. Setup is judged and repaired with both held
# at 0, as sign-off's functional mode holds them; hold with both free, which
# covers the shift paths too.
proc test_inputs {mode} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc summary {label} {
  test_inputs func
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  test_inputs free
  set hold {}
  foreach corner {slow typical fast} {
    lappend hold [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  set slow_over 0
  foreach pin [get_pins -hierarchical *] {
    if {[corner_slew $pin slow] > 320.0} {
      incr slow_over
    }
  }
  set clock_over 0
  set clock_worst 0.0
  foreach pin [clock_pins] {
    set slew [corner_slew $pin typical]
    set clock_worst [expr {max($clock_worst, $slew)}]
    if {$slew > 60.0} {
      incr clock_over
    }
  }
  lassign [port_skew slow] skew skew_pin
  note [format "%-22s setup func %7.1f  hold SS/TT/FF %s  slew SS > 320: %3d  clock slew TT > 60: %3d (worst %5.1f)  port skew SS %5.1f (%s)" \
    $label $setup [join $hold /] $slow_over $clock_over $clock_worst $skew $skew_pin]
}

# Net name and the instances, with their places and masters, on each net.
# A resized cell's pins change shape, so its nets are routed again; left
# out, the router stopped on three broken nets (DRT-0206).
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $members]
  }
  return $signatures
}

proc centre {iterm} {
  upvar #0 dbu dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# insert_buffer may append a number to the names that it is given, so the
# new buffer is found from the load pin that it drives
proc new_stage {load_iterm} {
  set net [$load_iterm getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_top: no driver on [$net getName] after insert_buffer"
}

# Clock arrival of the rising edge at a pin, in ps
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {1e12 * [dict get $times clk $corner]}]
}

# Instance that drives the net of an iterm, or ""
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
