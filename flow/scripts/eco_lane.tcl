# ==========================================================================
# eco_lane.tcl   Routed lane ECO for clock slew, port skew and hold
# ==========================================================================

foreach name {LIBERTY_TCL ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SINKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_lane: $name is not set"
    exit 2
  }
}

source $::env(LIBERTY_TCL)
read_db $::env(ECO_DB)
source $::env(LAYER_RC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
proc note {text} {
  upvar #0 report report
  puts $report $text
  flush $report
  puts $text
}

# Setup is worst at the slow corner and hold at the fast one
proc worst {kind} {
  return [expr {1e12 * [sta::worst_slack_cmd $kind]}]
}

# Net name and the instances, with their places, on each net
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $members]
  }
  return $signatures
}

note "Setup WNS SS before   [format %7.1f [worst max]] ps"
note "Hold WNS FF before    [format %7.1f [worst min]] ps"

# ==========================================================================
# Incremental routing set-up
# ==========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set before [net_signatures]
remove_fillers
global_route -start_incremental

# ==========================================================================
# Clock pin slew
# ==========================================================================

# A leaf net of the tree whose far sinks see more than the limit at the
# typical corner (listed by eco_clock_slew.tcl) gets a buffer at the centre
# of those sinks, which takes them over
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set slow_sinks {}
set channel [open $::env(SINKS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 3} {
    dict lappend slow_sinks [lindex $line 0] [lindex $line 1]
  }
}
close $channel
set split 0
dict for {net_name pins} $slow_sinks {
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set x 0
  set y 0
  set iterms {}
  foreach pin_name $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend iterms $iterm
  }
  set count [llength $iterms]
  set new_net [odb::dbNet_create $block clk_slew_split_$split]
  $new_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $split_master clk_slew_split_buffer_$split]
  $buffer setLocation [expr {$x / $count - [$split_master getWidth] / 2}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  note "Clock slew: $count sinks of $net_name moved behind [$buffer getName]"
  incr split
}
note "Clock nets split: $split"

# ==========================================================================
# Port registers near the mean arrival
# ==========================================================================

# A register on a port path that the tree clocks more than 80% of the
# allowed 5% of the period from the mean is moved to the leaf buffer of its
# own gated group, within 30 um, whose arrival lies nearest the mean
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
set allowed [expr {0.8 * 0.05 * $period}]

set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $reference] && ![string match ICG* $reference]} {
    lappend register_pins $pin
  }
}
set total 0.0
foreach pin $register_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $register_pins]}]

# The test inputs are held by case analysis at sign-off and are left out
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend port_inputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
proc output_pin {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

set moved 0
set clk_registers {}
foreach pin $register_pins {
  dict set clk_registers [get_full_name $pin] 1
}
foreach cell [lsort -unique [lmap cell $port_cells {get_full_name $cell}]] {
  set pin [get_pins -quiet $cell/CLK]
  if {$pin eq "" || ![dict exists $clk_registers [get_full_name $pin]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $mean) <= $allowed} {
    continue
  }
  set label "Port register [get_full_name $pin] at [format %.1f $arrival] ps, mean [format %.1f $mean] ps"
  set leaf_net [get_nets -of_objects $pin]
  set leaf_output [output_pin $leaf_net]
  set leaf_cell [get_cells -of_objects $leaf_output]
  if {![string match BUF* [get_property $leaf_cell ref_name]]} {
    note "$label: not on a leaf buffer"
    continue
  }
  set leaf_arrival [get_property $leaf_output arrival_max_rise]
  set group_net [get_nets -of_objects [get_pins [get_full_name $leaf_cell]/A]]
  set place [[sta::sta_to_db_inst [get_cells $cell]] getLocation]

  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  foreach load [get_pins -of_objects $group_net -filter "direction == input"] {
    set candidate_cell [get_cells -of_objects $load]
    if {![string match BUF* [get_property $candidate_cell ref_name]]} {
      continue
    }
    set candidate_output [get_pins [get_full_name $candidate_cell]/Y]
    set candidate_net [get_nets -of_objects $candidate_output]
    if {[get_full_name $candidate_net] eq [get_full_name $leaf_net]} {
      continue
    }
    set candidate_place [[sta::sta_to_db_inst $candidate_cell] getLocation]
    set distance [expr {abs([lindex $candidate_place 0] - [lindex $place 0]) + abs([lindex $candidate_place 1] - [lindex $place 1])}]
    if {$distance > 30 * $dbu} {
      continue
    }
    set shift [expr {[get_property $candidate_output arrival_max_rise] - $leaf_arrival}]
    set error [expr {abs($arrival + $shift - $mean)}]
    if {$error < $best_error} {
      set best $candidate_net
      set best_error $error
    }
  }
  if {$best eq ""} {
    note "$label: no better leaf within 30 um"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $best]
  note "$label: moved to [get_full_name $best], [format %.1f $best_error] ps from the mean"
  incr moved
}
note "Port registers moved: $moved"

# ==========================================================================
# Signal slew and hold
# ==========================================================================

estimate_parasitics -placement
repair_design

foreach cell $::env(HOLD_CELLS) {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use $cell
}

# ==========================================================================
# Legalization and routing
# ==========================================================================

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# A changed cell can take the pin access of an unchanged neighbour, which
# stops detailed routing with DRT-1231 on a net that was not touched. The
# nets of every cell within a site or two of a changed cell are rerouted
# too, and a pin that still has no access point has its net rerouted and
# the route run again.
set after [net_signatures]
set changed_nets {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    dict set changed_nets $name 1
  }
}
set changed_boxes {}
dict for {name flag} $changed_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend changed_boxes [[$iterm getInst] getBBox]
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.2 * $dbu)}]
set neighbours 0
foreach box [lsort -unique $changed_boxes] {
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  set near {}
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high inst
    if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
      lappend near $inst
    }
  }
  foreach inst $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets [$net getName]]} {
        dict set changed_nets [$net getName] 1
        incr neighbours
      }
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets rerouted: [dict size $changed_nets], of which $neighbours beside changed cells"

global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
set attempt 0
while {[catch {detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -verbose 1} message]} {
  incr attempt
  set channel [open $::env(ECO_LOG)]
  set log [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt > 4 || ![llength $pins]} {
    error "eco_lane: detailed route failed: $message"
  }
  set pin_name [lindex $pins end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_lane: detailed route failed at $pin_name, which has no net"
  }
  global_route -start_incremental
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  global_route -end_incremental
  note "Detailed route stopped at $pin_name without access point: its net is rerouted (attempt $attempt)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ==========================================================================
# Result
# ==========================================================================

estimate_parasitics -placement
note "Setup WNS SS after, placement estimate  [format %7.1f [worst max]] ps"
note "Hold WNS FF after, placement estimate   [format %7.1f [worst min]] ps"
close $report

write_db $::env(ECO_OUT)
