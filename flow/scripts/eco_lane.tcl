# ==========================================================================
# eco_lane.tcl   Routed lane ECO for clock slew, port skew and hold
# ==========================================================================

foreach name {LIBERTY_TCL ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SLEW_TARGET SINKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              ROUTE_THREADS REPORT} {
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

# Nets that an edit touches are estimated from placement. Every other net
# keeps the sign-off extraction, so the repairs see the misses that
# sign-off saw.
est::set_parasitics_src placement

set report [open $::env(REPORT) w]
proc note {text} {
  upvar #0 report report
  puts $report $text
  flush $report
  puts $text
}

proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0.0
  }
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

proc clock_pins {} {
  return [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
}

# Port registers of clk and their distance from the mean arrival
proc port_skew {corner} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means $corner]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend inputs $port
    }
  }
  set cells [concat \
    [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
  set worst 0.0
  set worst_pin ""
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin eq "" || ![dict exists $latencies $pin]} {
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

proc summary {label} {
  sta::delays_invalid
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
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
  note [format "%-28s setup %7.1f  hold %7.1f  slew SS > 320: %3d  clock slew TT > 60: %3d (worst %5.1f)  port skew SS %5.1f (%s)" \
    $label $setup $hold $slow_over $clock_over $clock_worst $skew $skew_pin]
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

summary "Before"

# ==========================================================================
# Incremental set-up
# ==========================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# ==========================================================================
# Clock pin slew and port skew
# ==========================================================================

# Each entry moves the listed sinks behind a new buffer at their centre,
# driven from the named net. Port registers of the regs group (ingress,
# ring node and reset) hang one level up on clknet_0_clk_regs, because the
# group's two leaves span the die and a buffer below them arrives 50 to
# 60 ps after the mean at SS.
set clock_splits {
  {clk_regs_port_split BUFx4_ASAP7_75t_L clknet_0_clk_regs {
    {u_ingress/port_valid_q$_DFF_P_/CLK}
    {u_ingress/port_ready_q$_SDFF_PP0_/CLK}
    {u_ingress/ready_q$_SDFF_PP0_/CLK}
    {register_ack_q$_SDFF_PP0_/CLK}
    {u_ring_node/ack_q$_SDFFE_PP0P_/CLK}
    {u_ring_node/busy_q$_SDFFE_PP0P_/CLK}
    {u_ring_node/fresh_q$_SDFF_PP0_/CLK}
    {u_ring_node/strobe_q$_SDFF_PP0_/CLK}
    {u_ring_node/u_request_sync/meta$_DFF_P_/CLK}
    {u_ring_node/u_request_sync/q$_DFF_P_/CLK}}}
  {clk_regs_staging0_split BUFx4_ASAP7_75t_L clknet_1_1__leaf_clk_regs {
    {g_context[0].u_context/u_staging/read_end_q$_DFF_P_/CLK}
    {g_context[0].u_context/u_staging/read_pending_q$_SDFF_PP0_/CLK}}}
  {clk_regs_reset_split BUFx4_ASAP7_75t_L clknet_0_clk_regs {
    {reset$_DFF_P_/CLK}}}
  {clk_regs_staging12_split BUFx4_ASAP7_75t_L clknet_1_0__leaf_clk_regs {
    {g_context[1].u_context/u_staging/read_end_q$_DFF_P_/CLK}
    {g_context[1].u_context/u_staging/read_pending_q$_SDFF_PP0_/CLK}
    {g_context[2].u_context/u_staging/read_end_q$_DFF_P_/CLK}
    {g_context[2].u_context/u_staging/read_pending_q$_SDFF_PP0_/CLK}}}
  {control_clk_split BUFx4_ASAP7_75t_L {clknet_1_1__leaf_g_context\[0\].u_context\/u_block_buffer\/control_clk} {
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[0]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[1]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[2]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[3]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[4]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[5]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[6]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[7]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[8]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[9]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[10]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[11]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[12]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[13]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[14]$_SDFF_PP0_/CLK}
    {g_context[0].u_context/u_block_buffer/chunk_bytes_q[15]$_SDFF_PP0_/CLK}}}
}

# A lone sink that hangs on an upper net of its tree moves to the nearest
# leaf buffer of the same tree
set clock_moves {
  {{g_context[0].u_context/u_sha256/schedule_q[97]$_DFF_P_/CLK}
   {clkbuf_leaf_55_g_context\[0\].u_context\/u_sha256\/datapath_clk}}
}

# The lists above were written for the first build of the tree. A split
# or move applies where its driver net and all its sinks exist.
set fixed_splits {}
foreach split $clock_splits {
  lassign $split name master_name driver_name pin_names
  set found [expr {[$block findNet $driver_name] ne "NULL"}]
  foreach pin_name $pin_names {
    if {![llength [get_pins -quiet $pin_name]]} {
      set found 0
    }
  }
  if {$found} {
    lappend fixed_splits $split
  } else {
    note "Clock split $name left out: its driver net or a sink is not in this build"
  }
}
set clock_splits $fixed_splits
set fixed_moves {}
foreach move $clock_moves {
  lassign $move pin_name leaf_buffer
  if {[llength [get_pins -quiet $pin_name]] && [$block findInst $leaf_buffer] ne "NULL"} {
    lappend fixed_moves $move
  } else {
    note "Clock move of $pin_name left out: the sink or its leaf buffer is not in this build"
  }
}
set clock_moves $fixed_moves

proc covered_sinks {} {
  upvar #0 clock_splits clock_splits clock_moves clock_moves
  set covered {}
  foreach split $clock_splits {
    foreach pin [lindex $split 3] {
      dict set covered $pin 1
    }
  }
  foreach move $clock_moves {
    dict set covered [lindex $move 0] 1
  }
  return $covered
}

proc listed_sinks {} {
  set sinks {}
  set channel [open $::env(SINKS)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
      lappend sinks [lrange $line 1 2]
    }
  }
  close $channel
  return $sinks
}

# Every other sink over the limit is split off its leaf net with the sinks
# of that net over the limit. Behind a leaf buffer, the split is a clone of
# that buffer fed from its input net, so that the sinks keep the tree's
# depth; behind any other driver (a clock gate or an inverter) it is a
# BUFx4 fed from the leaf net itself.
set covered [covered_sinks]
set groups {}
foreach sink [listed_sinks] {
  lassign $sink pin_name slew
  if {[dict exists $covered $pin_name]} {
    continue
  }
  dict lappend groups [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] $pin_name
}
set derived 0
dict for {leaf pin_names} $groups {
  set leaf_name [$leaf getName]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master_name BUFx4_ASAP7_75t_L
  set driver_name [$leaf getName]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set master_name [[$driver getMaster] getName]
      set driver_name [[$input getNet] getName]
    }
  }
  # The trailing letter keeps one split's name from being the prefix of another's
  lappend clock_splits [list clock_slew_split_${derived}_x $master_name $driver_name $pin_names]
  note "Clock split clock_slew_split_${derived}_x derived: [llength $pin_names] sinks of $leaf_name, $master_name on $driver_name"
  incr derived
}

# Every sink over the limit must now be covered
set covered [covered_sinks]
foreach sink [listed_sinks] {
  lassign $sink pin_name slew
  if {![dict exists $covered $pin_name]} {
    error "eco_lane: clock pin $pin_name ($slew ps) is not covered by the clock edits"
  }
}

# Sinks of another leaf join the first sink's net before the split. The
# resizer's insert_buffer is used for the split because a net estimate
# called ahead of any resizer command crashed (EstimateParasitics).
set touched {}
foreach split $clock_splits {
  lassign $split name master_name driver_name pin_names
  set first [sta::sta_to_db_pin [get_pins [lindex $pin_names 0]]]
  set x 0.0
  set y 0.0
  foreach pin_name $pin_names {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend touched [get_nets -of_objects [get_pins $pin_name]]
    if {[$iterm getNet] ne [$first getNet]} {
      set net [$first getNet]
      $iterm disconnect
      $iterm connect $net
    }
  }
  set count [llength $pin_names]
  insert_buffer -load_pins [get_pins $pin_names] -buffer_cell $master_name \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $name -net_name $name
  set buffer [lindex [get_cells ${name}*] 0]
  set driver [$block findNet $driver_name]
  set input [[sta::sta_to_db_inst $buffer] findITerm A]
  if {$driver eq "NULL"} {
    error "eco_lane: $driver_name not found"
  }
  if {[$input getNet] ne $driver} {
    lappend touched [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    $input disconnect
    $input connect $driver
  }
  lappend touched [get_nets $driver_name] [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  note "Clock split: $count sinks behind [get_full_name $buffer] ($master_name) on [$driver getName]"
}

foreach move $clock_moves {
  lassign $move pin_name leaf_buffer
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set leaf [[[$block findInst $leaf_buffer] findITerm Y] getNet]
  lappend touched [get_nets -of_objects [get_pins $pin_name]] [get_nets -of_objects [get_pins $leaf_buffer/Y]]
  $iterm disconnect
  $iterm connect $leaf
  note "Clock move: $pin_name to [$leaf getName]"
}

foreach net [lsort -unique $touched] {
  est::estimate_parasitic_net $net
}
summary "After clock edits"

# ==========================================================================
# Signal slew
# ==========================================================================

repair_design
sta::delays_invalid

# repair_design judges each net by its own estimate, which leaves some nets
# that are over the limit on the extracted parasitics. Their loads more than
# 10 um from the driver move behind a buffer beside the driver.
set far_master BUFx6f_ASAP7_75t_L
set far_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $::env(SLEW_TARGET)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set far_nets [get_full_name $net] $net
}
set far_split 0
dict for {net_name net} $far_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    note "Slew: $net_name has no single driver, left as it is"
    continue
  }
  set driver_box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
    if {$distance > 10 * $dbu} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    set far [get_pins -of_objects $net -filter "direction == input"]
  }
  insert_buffer -load_pins $far -buffer_cell $far_master \
    -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
    -buffer_name slew_split_$far_split -net_name slew_split_$far_split
  note "Slew: [llength $far] loads of $net_name behind slew_split_$far_split"
  incr far_split
}
summary "After slew repair"

# ==========================================================================
# Hold
# ==========================================================================

foreach cell $::env(HOLD_CELLS) {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use $cell
}
summary "After hold repair"

# ==========================================================================
# Placement of new and resized cells
# ==========================================================================

# Unchanged cells are locked, so the legalizer moves only the new and
# resized cells into free sites. Legalizing around them left 215 M1
# spacing markers in the first ECO.
set locked {}
set movable 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr movable
  }
}
note "Cells placed by the ECO: $movable"

set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ==========================================================================
# Routing
# ==========================================================================

# Only nets whose pins changed or moved lose their wires
set after [net_signatures]
set changed_nets {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets rerouted: [dict size $changed_nets]"

global_route -end_incremental

source [file join [file dirname [info script]] eco_route.tcl]
eco_route $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(ECO_OUT)
