# ==========================================================================
# lane_transitions.tcl   Transition that the top delivers at each lane input
# ==========================================================================

# One corner a session. Reads the top's final database with its SPEF and
# the lane views of the corner, in each mode SDC, and writes for every
# lane input other than a clock the largest transition over the four lane
# instances, both edges and both modes, times (1 + MARGIN), as an SDC
# fragment of set_input_transition -max lines. The lane's boundary views
# are written with it (lane_views.tcl, VIEW_TRANSITIONS): a view's setup
# arc is a scalar taken at the pin's transition, and at the transitions of
# eco7r the setup arcs of an ideal view were up to 92 ps too small at SS
# (ring_in_frame; 75 ps on scan_in[2]).
# Hold arcs stay at an ideal transition, the earlier case for hold.
#
# TRANSITIONS   the SDC fragment; REPORT   every pin with its figures

foreach name {CORNER VIEW_LIBS TOP_DB TOP_SPEF TOP_SDCS MARGIN TRANSITIONS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "lane_transitions: $name is not set"
    exit 2
  }
}
foreach path [concat $::env(VIEW_LIBS) [list $::env(TOP_DB) $::env(TOP_SPEF)] $::env(TOP_SDCS)] {
  if {![file readable $path]} {
    puts stderr "lane_transitions: $path cannot be read"
    exit 2
  }
}
set margin $::env(MARGIN)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1

# Largest transition a lane pin: dict port -> {slew instance pin mode}
set worst {}
set lane_pins 0
foreach sdc $::env(TOP_SDCS) {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set mode [file rootname [file tail $sdc]]
  set count 0
  foreach inst [get_cells -filter "ref_name == dedup_lane"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      incr count
      set port [get_property $pin lib_pin_name]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {![dict exists $worst $port] || $slew > [lindex [dict get $worst $port] 0]} {
        dict set worst $port [list $slew [get_full_name $inst] [get_full_name $pin] $mode]
      }
    }
  }
  if {$count == 0} {
    puts stderr "lane_transitions: no lane input pins in $sdc"
    exit 2
  }
  set lane_pins $count
}

# Clock pins are left out above by their is_clock property; a port that is
# a clock in the lane's own SDC must not get a data transition either
foreach port {clk ring_clk} {
  if {[dict exists $worst $port]} {
    dict unset worst $port
  }
}

set fragment [open $::env(TRANSITIONS) w]
puts $fragment "# Lane input transitions at the top, corner $::env(CORNER), written by flow/scripts/lane_transitions.tcl"
puts $fragment "# from [file tail $::env(TOP_DB)] and [file tail $::env(TOP_SPEF)], margin $margin"
set report [open $::env(REPORT) w]
puts $report "Corner      $::env(CORNER)"
puts $report "Database    $::env(TOP_DB)"
puts $report "SPEF        $::env(TOP_SPEF)"
puts $report "SDC         $::env(TOP_SDCS)"
puts $report "Lane pins   $lane_pins a mode, [dict size $worst] lane inputs"
puts $report "Margin      $margin"
puts $report ""
puts $report [format "%-28s %9s %9s  %-6s %s" Port Measured Written Mode Pin]
set rows {}
dict for {port figures} $worst {
  lassign $figures slew inst pin mode
  set written [expr {ceil($slew * (1.0 + $margin))}]
  puts $fragment [format "set_input_transition -max %.0f \[get_ports {%s}\]" $written $port]
  lappend rows [list $port $slew $written $mode $pin]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  lassign $row port slew written mode pin
  puts $report [format "%-28s %9.1f %9.0f  %-6s %s" $port $slew $written $mode $pin]
}
close $fragment
close $report
puts "lane_transitions: $::env(CORNER), [dict size $worst] lane inputs, worst [format %.1f [lindex [lindex [lsort -real -decreasing -index 1 $rows] 0] 1]] ps"
