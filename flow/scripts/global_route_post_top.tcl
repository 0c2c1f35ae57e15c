# ==========================================================================
# global_route_post_top.tcl   Lane balance and repair on routed parasitics
# ==========================================================================

set block [ord::get_db_block]
set stage_master [[ord::get_db] findMaster [lindex $::env(TECH_CTS_BUFFERS) 0]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ==========================================================================
# Lane balance
# ==========================================================================

# The tree hook balanced the lanes on placement parasitics, and the lanes
# then arrived about 90 ps after the top's registers once extracted. Stages
# of the lane delay chain are taken off, or added, until the means lie
# within 10 ps on global-route parasitics.
set insertion_file [file join $::env(LANE_VIEW_DIR) dedup_lane_slow.insertion]
set channel [open $insertion_file]
set ::lane_insertion [dict get [read $channel] clk]
close $channel

set ::lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedup_lane"} {
    lappend ::lane_pins [get_pins [$inst getName]/clk]
  }
}

set ::register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference ne "dedup_lane" && ![string match fakeram* $reference] && ![string match ICG* $reference]} {
    lappend ::register_pins $pin
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc lane_gap {} {
  return [expr {[mean_arrival $::lane_pins] + $::lane_insertion - [mean_arrival $::register_pins]}]
}

# The chain runs from the clock port net through clk_lanes_delay_buffer_N,
# highest N first, to clk_lanes_root
set chain {}
set head_net $clock_net
while {1} {
  set next ""
  foreach iterm [$head_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match clk_lanes_delay_buffer_* $name]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  set input [get_property [get_pins [$next getName]/A] arrival_max_rise]
  set output [get_property [get_pins [$next getName]/Y] arrival_max_rise]
  lappend chain [list $next [expr {$output - $input}]]
  set head_net [[$next findITerm Y] getNet]
}

# Each stage taken off saves its own delay plus its share of wire, so
# stages go while the gap left stays above -10 ps
set gap_before [lane_gap]
set gap $gap_before
set removed 0
set added 0
global_route -start_incremental

foreach stage $chain {
  lassign $stage inst delay
  if {$gap - $delay < -10.0} {
    break
  }
  # The resizer takes the stage out: destroyed in odb, it left the
  # estimator inconsistent, and the next estimate stopped with EST-0104
  set name [$inst getName]
  if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
    error "global_route_post_top: stage $name not found"
  }
  remove_buffers [get_cells $name]
  set gap [expr {$gap - $delay}]
  incr removed
}

# Lanes that arrive early get stages at the head of the chain
set stage_delay 30.0
if {[llength $chain]} {
  set stage_delay [lindex $chain 0 1]
}
while {$gap < -10.0 - $stage_delay / 2 && $added < 8} {
  set head ""
  foreach iterm [$clock_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ([string match clk_lanes_delay_buffer_* $name] || $name eq "clk_lanes_root")} {
      set head [$iterm getInst]
    }
  }
  set box [$head getBBox]
  set index 0
  while {[$block findInst clk_lanes_delay_buffer_$index] ne "NULL"} {
    incr index
  }
  set chain_net [odb::dbNet_create $block clk_lanes_delay_$index]
  $chain_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $stage_master clk_lanes_delay_buffer_$index]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set head_input [$head findITerm A]
  $head_input disconnect
  $head_input connect $chain_net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $chain_net
  set gap [expr {$gap + $stage_delay}]
  incr added
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set gap_after [lane_gap]

set report [open $::env(REPORTS_DIR)/5_1_grt_balance.rpt w]
puts $report "Lane insertion (slow, late, from views)  [format %7.1f $::lane_insertion] ps"
puts $report [format "%-28s %10.1f" "Gap before (ps)" $gap_before]
puts $report [format "%-28s %10.1f" "Gap after (ps)" $gap_after]
puts $report "Lane chain stages removed: $removed, added: $added"
close $report
utl::info FLW 996 "Lane gap on global-route parasitics [format %.1f $gap_before] ps to [format %.1f $gap_after] ps, $removed stages removed, $added added."

# ==========================================================================
# Useful skew for gated groups
# ==========================================================================

# A gated group whose inputs miss setup while its outputs have slack to
# spare takes delay stages ahead of its gate's clock pin. The request
# queue's head captured im_req_ready about 80 ps before the mean arrival
# that the port budget counts from, and L0 captured the issue path early
# while its outputs had 175 ps to spare.
proc clock_gate_of {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} {
      return ""
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set reference [get_property $cell ref_name]
    if {[string match ICG* $reference]} {
      return $cell
    }
    if {![string match BUF* $reference] && ![string match INV* $reference]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

set groups [dict create]
set gate_cells [dict create]
foreach pin $::register_pins {
  set gate [clock_gate_of $pin]
  if {$gate ne ""} {
    dict lappend groups [get_full_name $gate] [get_cells -of_objects $pin]
    dict set gate_cells [get_full_name $gate] $gate
  }
}

# Slacks against port budgets measured from the balanced tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set stage_delay 28.0
set skew_report [open $::env(REPORTS_DIR)/5_1_grt_useful_skew.rpt w]
puts $skew_report [format "%-58s %6s %9s %9s %9s %7s" Gate Flops "In (ps)" "Out (ps)" "Hold (ps)" Stages]
set skewed 0
global_route -start_incremental
dict for {gate_name cells} $groups {
  set into 1e6
  set out_of 1e6
  set hold 1e6
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $into} {
        set into $slack
      }
      set slack [get_property $pin slack_min]
      if {[string match */S? [get_full_name $pin]]} {
        continue
      }
      if {$slack ne "" && $slack ne "INF" && $slack < $hold} {
        set hold $slack
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $out_of} {
        set out_of $slack
      }
    }
  }
  # The shift also stays within the hold slack of the group's data inputs,
  # since hold buffers there would sit on the paths that miss setup. Scan
  # inputs are left out, as their hold buffers sit on the scan hop alone.
  set stages 0
  if {$into < -5.0 && $out_of > 40.0} {
    set shift [expr {min(-$into + 15.0, $out_of - 25.0, $hold + 10.0)}]
    set stages [expr {max(0, min(4, int($shift / $stage_delay)))}]
  }
  puts $skew_report [format "%-58s %6d %9.1f %9.1f %9.1f %7d" $gate_name [llength $cells] $into $out_of $hold $stages]
  if {$stages < 1} {
    continue
  }
  # The resizer's own insert_buffer keeps its parasitics in step, where
  # edits through odb left them inconsistent for the repair (EST-0104)
  set gate [dict get $gate_cells $gate_name]
  set clock_pin ""
  foreach gate_pin [get_pins -of_objects $gate] {
    if {[get_property $gate_pin name] eq "CLK"} {
      set clock_pin $gate_pin
    }
  }
  set location [[sta::sta_to_db_inst $gate] getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -load_pins $clock_pin -buffer_cell [$stage_master getName] -location [list $x $y] \
      -buffer_name clk_skew_delay_${skewed}_$stage -net_name clk_skew_${skewed}_$stage
  }
  incr skewed
}
close $skew_report
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_before_repair.rpt
utl::info FLW 998 "Useful skew: delay stages ahead of $skewed clock gates."

# ==========================================================================
# Repair
# ==========================================================================

# The port budgets are measured from the mean register arrival, so the SDC
# is read again once the tree has routed parasitics and balance.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Cells that the repairs neither add nor resize are locked while the new
# ones are legalized, so that only those move. The farthest moves, up to
# 62 um, are buffers that the repair put over a lane and that go to the
# nearest free row. Unlocked, the legalizer also shifted the cells around
# every new one, and the route after the repair ended with 20 overflows
# (964,807 um); with them locked it ended with none (896,348 um).
proc record_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {masters} {
  set locked {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 994 "Legalized $changed new or resized cells with [llength $locked] others locked."
}

set masters [record_masters]
repair_design_helper
global_route -start_incremental
legalize_changed $masters
global_route -end_incremental

# An incremental route of the nets that the repair dirtied ran for over
# 45 minutes in maze routing, so the design is routed again in full. It
# may end with overflows, which are then left to the detailed router.
estimate_parasitics -global_routing
set masters [record_masters]
repair_timing_helper
legalize_changed $masters
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/5_1_grt_repaired.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

# The guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
