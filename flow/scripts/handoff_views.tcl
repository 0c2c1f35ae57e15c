# ==========================================================================
# handoff_views.tcl   Hand-off timing model and clock latency, one corner
# ==========================================================================

foreach name {LEVEL CORNER VIEW_LIBS FINAL_DB SPEF FLOW_SDC SCRATCH_DIR LATENCY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_views: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
file mkdir $::env(SCRATCH_DIR)

# ==========================================================================
# Design, one corner
# ==========================================================================

# Only this corner's Liberty is read. With several corners loaded, every
# model gets the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(FINAL_DB)

# ==========================================================================
# Constraints without input drivers
# ==========================================================================

# write_timing_model adds the driving cell of the clock port to every arc,
# which makes hold one level up look better than flat timing. The flow SDC
# is flattened with set_driving_cell left out, as for the lane views.
proc flatten_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines "# from $included" [flatten_sdc $included]
      continue
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set model_sdc [file join $::env(SCRATCH_DIR) ${level}_model.sdc]
set channel [open $model_sdc w]
puts $channel [flatten_sdc $::env(FLOW_SDC)]
close $channel

# The port budgets are placed against the mean register arrival of the
# built tree
set ::clock_tree_built 1
read_sdc $model_sdc
if {[info exists ::env(VIEW_TRANSITIONS)] && $::env(VIEW_TRANSITIONS) ne ""} {
  read_sdc $::env(VIEW_TRANSITIONS)
}
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# The model carries the block's own insertion delay, not the ideal source
# latency of its clocks
set_clock_latency -source 0 [all_clocks]

# ==========================================================================
# Timing model
# ==========================================================================

if {[info exists ::env(VIEW_LIBERTY)] && $::env(VIEW_LIBERTY) ne ""} {
  set library_name [file rootname [file tail $::env(VIEW_LIBERTY)]]
  write_timing_model -library_name $library_name -cell_name $level $::env(VIEW_LIBERTY)
  source [file join [file dirname [info script]] liberty_limits.tcl]
  limit_input_transitions $::env(VIEW_LIBERTY) $::env(VIEW_LIBS)
}

# ==========================================================================
# Clock latency
# ==========================================================================

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list $count [expr {$sum / $count}] [lindex $sorted 0] [lindex $sorted end]]
}

set report [open $::env(LATENCY_REPORT) w]
puts $report "Level       $level"
puts $report "Corner      $corner"
puts $report "Database    $::env(FINAL_DB)"
puts $report "SPEF        $::env(SPEF)"
puts $report "SDC         $::env(FLOW_SDC) (set_driving_cell removed)"
puts $report "Arrival     late, rising edge at the clock pin, from the port (ps)"
puts $report ""
puts $report [format "%-9s %-10s %7s %9s %9s %9s" Clock Sinks Count Mean Min Max]

foreach clock {clk ring_clk} {
  set registers {}
  set macros {}
  set lanes {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $reference]} {
      lappend macros $arrival
    } elseif {$reference ne "dedup_lane"} {
      lappend registers $arrival
    }
  }

  # Lane instances are timing models that list both clock pins among the
  # registers of either clock, so only the pin of this clock is taken
  foreach cell [get_cells -quiet -filter "ref_name == dedup_lane"] {
    lappend lanes [get_property [get_pins [get_full_name $cell]/$clock] arrival_max_rise]
  }

  if {![llength $registers]} {
    puts stderr "handoff_views: no $clock registers found"
    exit 1
  }
  foreach {kind values} [list registers $registers srams $macros lane_pins $lanes] {
    lassign [summary $values] count mean low high
    if {$count} {
      puts $report [format "%-9s %-10s %7d %9.1f %9.1f %9.1f" $clock $kind $count $mean $low $high]
    }
  }
  dict set register_mean $clock [lindex [summary $registers] 1]
}

# ==========================================================================
# Reference registers of the hand-off SDC
# ==========================================================================

# The hand-off SDC serves every corner with one reference register for each
# clock, while a session of one corner picks the register nearest that
# corner's own mean. The offset here is what the port budgets move by.
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
  set channel [open $::env(HANDOFF_SDC)]
  set text [read $channel]
  close $channel
  puts $report ""
  puts $report [format "%-9s %-10s %9s  %s" Clock Reference Offset "Pin in [file tail $::env(HANDOFF_SDC)]"]
  foreach clock {clk ring_clk} {
    set pattern {-clock \[get_clocks \{CLOCK\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
    set pattern [string map [list CLOCK $clock] $pattern]
    if {![regexp -- $pattern $text -> name]} {
      puts stderr "handoff_views: no reference pin of $clock in $::env(HANDOFF_SDC)"
      exit 1
    }
    set offset [expr {[get_property [get_pins $name] arrival_max_rise] - [dict get $register_mean $clock]}]
    puts $report [format "%-9s %-10s %9.1f  %s" $clock register $offset $name]
  }
}
close $report

utl::info FLW 851 "Hand-off view of $level at $corner written, latency in $::env(LATENCY_REPORT)."
