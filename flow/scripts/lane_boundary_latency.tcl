# ==========================================================================
# lane_boundary_latency.tcl   Lane clock latency to its boundary registers
# ==========================================================================

foreach name {LIBERTY_TCL LANE_DB LANE_SPEF LANE_SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "lane_boundary_latency: $name is not set"
    exit 2
  }
}

source $::env(LIBERTY_TCL)
read_db $::env(LANE_DB)
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(LANE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# Latency of the registers behind each lane pin, scan included, since flat
# timing pairs them with the top's registers across the pin in both modes.
# A line a pin: name, then the earliest and latest at SS and at FF, in ps.
lassign [::clock_arrival::measure clk] name latencies means
proc pin_latencies {cells} {
  upvar latencies latencies
  set times {}
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne "" && [dict exists $latencies $pin]} {
      foreach corner {slow fast} {
        dict lappend times $corner [expr {1e12 * [dict get $latencies $pin $corner]}]
      }
    }
  }
  return $times
}

set report [open $::env(REPORT) w]
set count 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set times [pin_latencies [get_fanout -from $port -flat -endpoints_only -only_cells]]
  } else {
    set times [pin_latencies [get_fanin -to $port -flat -startpoints_only -only_cells]]
  }
  if {![dict size $times]} {
    continue
  }
  set line [get_full_name $port]
  foreach corner {slow fast} {
    append line [format " %.1f %.1f" [tcl::mathfunc::min {*}[dict get $times $corner]] [tcl::mathfunc::max {*}[dict get $times $corner]]]
  }
  puts $report $line
  incr count
}
close $report
if {!$count} {
  puts stderr "lane_boundary_latency: no lane pin reaches a register with a clk arrival"
  exit 1
}
