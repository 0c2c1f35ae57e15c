# ==========================================================================
# flat_timing.tcl   Flat top and lane timing, one corner and mode
# ==========================================================================

set corner       $::env(FLAT_CORNER)
set mode         $::env(FLAT_MODE)
set libraries    $::env(FLAT_LIBS)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef    $::env(FLAT_LANE_SPEF)
set sdc          $::env(FLAT_SDC)
set report       $::env(FLAT_REPORT)
set figures      $::env(FLAT_FIGURES)
set path_count   $::env(FLAT_PATHS)

set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}
set levels       [concat top $lanes]

file delete -force $report $figures
set figure_file [open $figures w]
set report_file [open $report w]

# ==========================================================================
# Helpers
# ==========================================================================

proc figure {args} {
  puts $::figure_file [join $args \t]
  flush $::figure_file
}

proc note {text} {
  puts $::report_file $text
  flush $::report_file
}

# A missing or unreadable input ends the session with exit 2, so that the
# summary never mistakes it for a timing result
proc refuse {text} {
  figure input_error $text
  note "INPUT ERROR: $text"
  puts stderr "flat_timing: $text"
  close $::figure_file
  close $::report_file
  exit 2
}

proc level_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} { return $lane }
  }
  return top
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Object names hold bus brackets, which the get_* commands read as patterns
proc literal {name} {
  string map {[ \\[ ] \\]} $name
}

proc capture_report {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# ==========================================================================
# Inputs
# ==========================================================================

figure corner $corner
figure mode   $mode

set inputs [list $top_netlist $lane_netlist $lane_spef $sdc {*}$libraries]
if {$top_spef ne "none"} { lappend inputs $top_spef }
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    refuse "missing, empty or unreadable: $file"
  }
}
figure top_netlist  $top_netlist
figure top_spef     $top_spef
figure lane_netlist $lane_netlist
figure lane_spef    $lane_spef
figure sdc          $sdc

# The top netlist must leave dedup_lane undefined. A body or a stub there
# would replace the lane netlist's module, depending on the reading order.
set handle [open $top_netlist]
set top_text [read $handle]
close $handle
if {[regexp -line {^\s*module\s+dedup_lane\M} $top_text]} {
  refuse "$top_netlist defines module dedup_lane, which clashes with the lane netlist"
}
unset top_text

# ==========================================================================
# Libraries and netlists
# ==========================================================================

suppress_msg 1212 1010
set started [clock seconds]

foreach library $libraries {
  if {[catch {read_liberty $library} message]} { refuse "read_liberty $library: $message" }
}

if {[catch {read_verilog $lane_netlist} message]} { refuse "read_verilog $lane_netlist: $message" }
if {[catch {read_verilog $top_netlist} message]} { refuse "read_verilog $top_netlist: $message" }
if {[catch {link_design dedup_top} message]} { refuse "link_design dedup_top: $message" }

# --------------------------------------------------------------------------
# Black boxes
# --------------------------------------------------------------------------

# Tap, fill and decap cells have no Liberty view and link as black boxes.
# They are harmless only while no signal reaches them. Any other black box
# means a missing library or module and stops the run.
set physical_only 0
set leaf_count [dict create]
foreach level $levels { dict set leaf_count $level 0 }
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  set name [get_full_name $instance]
  dict incr leaf_count [level_of $name]
  if {[$instance liberty_cell] ne "NULL"} continue
  set connected 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] ne "NULL"} { incr connected }
  }
  $pins finish
  if {$connected} {
    refuse "instance $name of [get_name [$instance cell]] has no Liberty view and $connected connected pins"
  }
  incr physical_only
}
figure physical_only $physical_only
foreach level $levels { figure leaf_cells $level [dict get $leaf_count $level] }

set lane_cells [dict get $leaf_count u_lane0]
if {$lane_cells < 1000} { refuse "u_lane0 holds $lane_cells cells, so the lane netlist was not linked under it" }
foreach lane $lanes {
  if {[dict get $leaf_count $lane] != $lane_cells} { refuse "$lane holds [dict get $leaf_count $lane] cells, u_lane0 $lane_cells" }
}

# ==========================================================================
# Parasitics
# ==========================================================================

if {$top_spef ne "none"} {
  if {[catch {read_spef $top_spef} message]} { refuse "read_spef $top_spef: $message" }
}
foreach lane $lanes {
  if {[catch {read_spef -path $lane $lane_spef} message]} { refuse "read_spef -path $lane $lane_spef: $message" }
}
figure load_seconds [expr {[clock seconds] - $started}]

# --------------------------------------------------------------------------
# Annotation by level
# --------------------------------------------------------------------------

# Drivers are listed under two headings, with no parasitics at all and with
# some loads missing. The second kind is expected on a lane port net while
# the top is read without parasitics. The tree's dummy loads (clkload*)
# drive no net, and unread input ports drive no load, so both are counted
# apart.
set annotation [capture_report report_parasitic_annotation -report_unannotated]
set counts [dict create]
foreach level $levels {
  foreach heading {unannotated partial floating} { dict set counts $level $heading 0 }
}
set heading ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set heading unannotated; continue }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} { set heading partial; continue }
  set name [string trim $line]
  if {$heading eq "" || $name eq "" || [string match Found* $name]} continue
  set kind $heading
  set pin [get_pins -quiet [literal $name]]
  if {$pin ne ""} {
    if {[[lindex $pin 0] net] eq "NULL"} { set kind floating }
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's bus bit is found by its plain name, and its net has no pin
    # when nothing reads it
    set net [get_nets -quiet $name]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} { set kind floating }
  }
  set level [level_of $name]
  dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
}
foreach level $levels {
  figure annotation $level [dict get $counts $level unannotated] [dict get $counts $level partial] [dict get $counts $level floating]
}
set handle [open [file rootname $report].annotation w]
puts $handle $annotation
close $handle

# ==========================================================================
# Constraints
# ==========================================================================

# The port budgets of a mode SDC count from the mean clock arrival, which
# sdc.tcl measures only once the tree is marked as built; a hand-off SDC
# names its reference register and needs neither
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
if {[catch {source $sdc} message]} { refuse "source $sdc: $message" }

foreach clock [all_clocks] {
  if {![$clock is_propagated]} { refuse "clock [get_name $clock] is not propagated after the SDC" }
}

# ==========================================================================
# Slack
# ==========================================================================

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]
figure setup_wns $setup_wns
figure setup_tns $setup_tns
figure hold_wns  $hold_wns
figure hold_tns  $hold_tns
figure timing_seconds [expr {[clock seconds] - $started}]

note "Flat timing of dedup_top, corner $corner, mode $mode"
note ""
note [format "%-14s %s" "Top netlist"  $top_netlist]
note [format "%-14s %s" "Top SPEF"     [expr {$top_spef eq "none" ? "none, top nets timed without parasitics (development only)" : $top_spef}]]
note [format "%-14s %s" "Lane netlist" $lane_netlist]
note [format "%-14s %s" "Lane SPEF"    "$lane_spef (read once for each of $lanes)"]
note [format "%-14s %s" "SDC"          $sdc]
note ""
note [format "%-10s %12s %14s" Check "WNS (ps)" "TNS (ps)"]
note [format "%-10s %12s %14s" setup $setup_wns $setup_tns]
note [format "%-10s %12s %14s" hold  $hold_wns  $hold_tns]
note ""

# ==========================================================================
# Clock arrival at the clk flops
# ==========================================================================

# Late arrival of the rising edge at each flop clock pin, with the SDC's
# derates. Clock gates and SRAM clock pins are sinks of the tree but no
# flops, so they are left out. A pin that the clock does not reach reads
# as empty or infinite.
set arrival [dict create]
set members [dict create]
foreach level [concat $levels all] { dict set members $level {} }
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_name [[$pin instance] liberty_cell]]
  if {[string match fakeram* $cell] || [string match ICG* $cell]} continue
  set name [get_full_name $pin]
  set time [get_property $pin arrival_max_rise]
  if {![regexp {^-?[0-9.]+(e[-+]?[0-9]+)?$} $time] || abs($time) > 1e9} {
    lappend unclocked $name
    continue
  }
  dict set arrival $name $time
  dict lappend members [level_of $name] $time
  dict lappend members all $time
}

figure unclocked_flops [llength $unclocked]

note "Clock arrival of clk at the flop clock pins (late, rising edge, ps)"
note ""
foreach name [lrange $unclocked 0 19] { note "No arrival at $name" }
note [format "%-8s %7s %9s %9s %9s %9s" Level Flops Min Max Mean Spread]
foreach level [concat $levels all] {
  set times [dict get $members $level]
  if {![llength $times]} {
    figure arrival $level 0 - - - -
    note [format "%-8s %7d %9s %9s %9s %9s" $level 0 - - - -]
    continue
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set row [list [llength $times] [format %.1f $low] [format %.1f $high] [format %.1f $mean] [format %.1f [expr {$high - $low}]]]
  figure arrival $level {*}$row
  note [format "%-8s %7d %9s %9s %9s %9s" $level {*}$row]
}
note ""

# ==========================================================================
# Paths across the lane boundary
# ==========================================================================

set through_lanes [get_pins [lmap lane $lanes { string cat $lane /* }]]

# --------------------------------------------------------------------------
# Crossing slack
# --------------------------------------------------------------------------

# Worst path to each endpoint through any lane pin
set crossing_counts [dict create]
foreach side {max min} {
  set ends [find_timing_paths -through $through_lanes -path_delay $side \
              -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  dict set crossing_counts $side [list [llength $ends] $failing [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}
lassign [dict get $crossing_counts max] setup_endpoints setup_failing crossing_setup_wns
lassign [dict get $crossing_counts min] hold_endpoints hold_failing crossing_hold_wns
figure crossing_endpoints $setup_endpoints $hold_endpoints
figure crossing_failing   $setup_failing $hold_failing
figure crossing_setup_wns $crossing_setup_wns
figure crossing_hold_wns  $crossing_hold_wns

# --------------------------------------------------------------------------
# Crossing flop pairs
# --------------------------------------------------------------------------

# Every startpoint in the fan-in of a lane pin reaches every endpoint in its
# fan-out through that pin, so the pairs are found from the graph and none
# is lost to a path count limit. Only clk flops at both ends are kept.
set clock_pin_of [dict create]
dict for {name time} $arrival {
  dict set clock_pin_of [file dirname $name] $name
}

proc flop_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set owner [get_full_name [$pin instance]]
    if {[dict exists $::clock_pin_of $owner]} { lappend found [dict get $::clock_pin_of $owner] }
  }
  return [lsort -unique $found]
}

set pairs [dict create]
set lane_pins 0
foreach pin $through_lanes {
  if {[get_property $pin direction] ni {input output}} continue
  incr lane_pins
  set launches [flop_clock_pins [get_fanin -to $pin -flat -startpoints_only]]
  if {![llength $launches]} continue
  set captures [flop_clock_pins [get_fanout -from $pin -flat -endpoints_only]]
  foreach launch $launches {
    foreach capture $captures {
      if {$launch ne $capture} { dict set pairs [list $launch $capture] [get_full_name $pin] }
    }
  }
}
figure crossing_lane_pins $lane_pins

set skew_values {}
set ranked {}
dict for {pair pin} $pairs {
  lassign $pair launch capture
  set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
  lappend skew_values $skew
  lappend ranked [list [expr {abs($skew)}] [format %.1f $skew] $launch $capture $pin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set skew_pairs [llength $skew_values]
figure crossing_skew_pairs $skew_pairs
if {$skew_pairs} {
  lassign [lindex $ranked 0] magnitude worst_skew worst_launch worst_capture worst_pin
  set skew_low  [format %.1f [tcl::mathfunc::min {*}$skew_values]]
  set skew_high [format %.1f [tcl::mathfunc::max {*}$skew_values]]
  figure crossing_skew_max   [format %.1f $magnitude]
  figure crossing_skew_range $skew_low $skew_high
  figure crossing_skew_worst $worst_launch $worst_capture $worst_skew
} else {
  figure crossing_skew_max -
}

note "Paths across the lane boundary"
note ""
note [format "%-36s %9s %9s" "" Setup Hold]
note [format "%-36s %9d %9d" "Endpoints" $setup_endpoints $hold_endpoints]
note [format "%-36s %9d %9d" "Failing endpoints" $setup_failing $hold_failing]
note [format "%-36s %9s %9s" "Worst slack (ps)" $crossing_setup_wns $crossing_hold_wns]
note ""
note [format "%-36s %9d" "Lane pins" $lane_pins]
note [format "%-36s %9d" "clk flop pairs across a lane pin" $skew_pairs]
if {$skew_pairs} {
  note [format "%-36s %9.1f" "Largest skew magnitude (ps)" $magnitude]
  note [format "%-36s %9s to %s" "Skew range (ps)" $skew_low $skew_high]
}
note ""

# --------------------------------------------------------------------------
# Largest skews
# --------------------------------------------------------------------------

note "Largest skews across the lane boundary, capture minus launch (ps)"
note ""
note [format "%9s  %s" Skew "Launch clock pin -> capture clock pin (lane pin)"]
foreach row [lrange $ranked 0 [expr {$path_count - 1}]] {
  lassign $row magnitude skew launch capture pin
  note [format "%9s  %s -> %s (%s)" $skew $launch $capture $pin]
}
note ""

# ==========================================================================
# Worst paths
# ==========================================================================

if {$skew_pairs} {
  note "Pair with the largest skew, as timed"
  note [capture_report report_checks -from [get_pins [literal $worst_launch]] -to [get_cells [literal [file dirname $worst_capture]]] \
          -path_delay max -format full_clock_expanded -digits 1]
}

note "Worst setup paths across the lane boundary"
note [capture_report report_checks -through $through_lanes -path_delay max -group_path_count $path_count \
        -endpoint_path_count 1 -format full_clock_expanded -digits 1]
note "Worst hold paths across the lane boundary"
note [capture_report report_checks -through $through_lanes -path_delay min -group_path_count $path_count \
        -endpoint_path_count 1 -format full_clock_expanded -digits 1]
note "Worst setup paths"
note [capture_report report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1]
note "Worst hold paths"
note [capture_report report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
        -format full_clock_expanded -digits 1]

figure total_seconds [expr {[clock seconds] - $started}]
figure status done
close $figure_file
close $report_file
