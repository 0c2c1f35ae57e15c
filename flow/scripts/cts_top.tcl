# ==========================================================================
# cts_top.tcl   Lane clock trunk and balance against the lanes
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_master [[ord::get_db] findMaster $::env(TECH_CTS_ROOT_BUFFER)]
set stage_master [[ord::get_db] findMaster [lindex $::env(TECH_CTS_BUFFERS) 0]]
set clock_net [[$block findBTerm clk] getNet]

proc place_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# ==========================================================================
# Lane trunk
# ==========================================================================

# The root stands at the centre of the four clk pins, in the channel
# between the lane columns, and a branch buffer serves each lane row
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedup_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 4} {
  utl::error FLW 993 "Expected four lanes, found [llength $lanes]."
}

set rows {}
set xs {}
set ys {}
foreach lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend rows $y [list $lane $x]
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

set trunk_net [odb::dbNet_create $block clk_lanes_trunk]
$trunk_net setSigType CLOCK
set root [place_buffer $root_master clk_lanes_root $centre_x $centre_y]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net

set branch 0
dict for {y members} $rows {
  set branch_net [odb::dbNet_create $block clk_lanes_$branch]
  $branch_net setSigType CLOCK
  set buffer [place_buffer $root_master clk_lanes_branch_$branch $centre_x $y]
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $branch_net
  incr branch
}

# A buffer right below each lane's clk pin keeps the pin's slew near the
# ideal edge that the lane's views assume. Driven over the 60 um from the
# branch, the pin saw 95 ps at SS and the lanes' registers arrived about
# 55 ps later than the views said.
set pin_index 0
dict for {y members} $rows {
  set branch_net [[[$block findInst clk_lanes_branch_[lsearch [dict keys $rows] $y]] findITerm Y] getNet]
  foreach member $members {
    set lane [lindex $member 0]
    set pin_net [odb::dbNet_create $block clk_lanes_pin_$pin_index]
    $pin_net setSigType CLOCK
    set pin_y [expr {[[$lane getBBox] yMin] - [$root_master getHeight]}]
    set buffer [place_buffer $root_master clk_lanes_pin_buffer_$pin_index [lindex $member 1] $pin_y]
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $pin_net
    [$lane findITerm clk] connect $pin_net
    incr pin_index
  }
}

# ==========================================================================
# Balance
# ==========================================================================

# A lane register sees the clock at its clk pin plus the lane's own mean
# insertion delay, measured on the lane's layout when its views were
# written. The late arrivals at the slow corner are compared.
set insertion_file [file join $::env(LANE_VIEW_DIR) dedup_lane_slow.insertion]
set channel [open $insertion_file]
set lane_insertion [dict get [read $channel] clk]
close $channel

set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set lane_pins [lmap lane $lanes {get_pins [$lane getName]/clk}]
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference ne "dedup_lane" && ![string match fakeram* $reference] && ![string match ICG* $reference]} {
    lappend register_pins $pin
  }
}

proc balance_gap {} {
  upvar lane_pins lane_pins register_pins register_pins lane_insertion lane_insertion
  estimate_parasitics -placement
  set lanes [expr {[mean_arrival $lane_pins] + $lane_insertion}]
  set registers [mean_arrival $register_pins]
  return [list $lanes $registers [expr {$lanes - $registers}]]
}

# The side that arrives early takes a chain of buffers at its root, placed
# beside the clock port, until the two means lie within 10 ps
lassign [balance_gap] lanes_before registers_before gap_before
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set chain_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set chain_y [expr {[[$block getCoreArea] yMin] + [$stage_master getHeight]}]
set chain_side [expr {$gap_before > 0 ? "registers" : "lanes"}]
set lane_head [$block findInst clk_lanes_root]
set stages 0
while {$stages < 40} {
  lassign [balance_gap] lanes registers gap
  if {($chain_side eq "registers" && $gap <= 10.0) || ($chain_side eq "lanes" && $gap >= -10.0)} {
    break
  }
  set chain_net [odb::dbNet_create $block clk_${chain_side}_delay_$stages]
  $chain_net setSigType CLOCK
  set buffer [place_buffer $stage_master clk_${chain_side}_delay_buffer_$stages $chain_x $chain_y]
  if {$chain_side eq "lanes"} {
    set head_input [$lane_head findITerm A]
    $head_input disconnect
    $head_input connect $chain_net
    set lane_head $buffer
  } else {
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $lane_head} {
        $iterm disconnect
        $iterm connect $chain_net
      }
    }
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $chain_net
  incr stages
}
lassign [balance_gap] lanes_after registers_after gap_after

set report [open $::env(REPORTS_DIR)/4_cts_balance.rpt w]
puts $report "Lane insertion (slow, late, from views)  [format %7.1f $lane_insertion] ps"
puts $report [format "%-28s %10s %10s" "" "Before" "After"]
puts $report [format "%-28s %10.1f %10.1f" "Lane registers, mean (ps)" $lanes_before $lanes_after]
puts $report [format "%-28s %10.1f %10.1f" "Top registers, mean (ps)" $registers_before $registers_after]
puts $report [format "%-28s %10.1f %10.1f" "Gap (ps)" $gap_before $gap_after]
puts $report "Delay stages on the $chain_side root: $stages [$stage_master getName]"
close $report
utl::info FLW 994 "Lanes balanced against the top's registers: gap [format %.1f $gap_before] ps to [format %.1f $gap_after] ps with $stages stages on the $chain_side root."

# ==========================================================================
# Scan inputs
# ==========================================================================

# A scan input that shares its driver with functional loads gets a delay
# cell of its own. Hold repair then mends the scan hop on that branch.
# Without it the repair put its buffers on the shared net, where setup of
# the functional paths refused them, and it stalled at -110 ps on such hops.
set scan_cell [lindex $::env(TECH_HOLD_CELLS) 0]
unset_dont_use $scan_cell
set isolated 0
foreach cell [all_registers -edge_triggered] {
  set scan_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin name] eq "SI"} {
      set scan_pin $pin
    }
  }
  if {$scan_pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $scan_pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] < 2} {
    continue
  }
  insert_buffer -load_pins $scan_pin -buffer_cell $scan_cell \
    -buffer_name scan_hold_$isolated -net_name scan_hold_net_$isolated
  incr isolated
}
set_dont_use $scan_cell
utl::info FLW 997 "Scan inputs given a delay cell of their own: $isolated."

# ==========================================================================
# Repair
# ==========================================================================

source [file join [file dirname [info script]] cts_repair.tcl]
