# ==========================================================================
# eco_lane.tcl   Routed lane ECO for clock slew, port skew and hold
# ==========================================================================

foreach name {LIBERTY_TCL ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SLEW_TARGET PORT_SKEW_TARGET SINKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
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

# Every other sink over the limit is split off its leaf net
# (eco_clock_split.tcl)
source [file join [file dirname [info script]] eco_clock_split.tcl]
set covered [covered_sinks]
set uncovered {}
foreach sink [listed_sinks] {
  lassign $sink pin_name slew
  if {![dict exists $covered $pin_name]} {
    lappend uncovered $pin_name
  }
}
foreach split [clock_split_derive $uncovered clock_slew_split] {
  lappend clock_splits $split
  lassign $split name master_name driver_name pin_names
  note "Clock split $name derived: [llength $pin_names] sinks, $master_name on $driver_name"
}

# Every sink over the limit must now be covered
set covered [covered_sinks]
foreach sink [listed_sinks] {
  lassign $sink pin_name slew
  if {![dict exists $covered $pin_name]} {
    error "eco_lane: clock pin $pin_name ($slew ps) is not covered by the clock edits"
  }
}

set touched {}
foreach split $clock_splits {
  lappend touched {*}[clock_split_apply {*}$split]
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
# Port registers behind a late clock gate
# ==========================================================================

# A clock gate whose port registers all arrive more than PORT_SKEW_TARGET
# after the mean at SS has its clock pin moved up the main tree, one
# buffer at a time and at most three, while its port registers' mean stays
# over the target and none of them falls more than the target before the
# mean. A move that overshoots is taken back. The hold cells on the input
# paths into the moved registers were laid in against the late clock: a
# chain of them ahead of a data pin, each driving that pin's path alone,
# is taken out, and hold is repaired after on the clocks as they now are.
# (A rebuilt lane: the gated port_data registers 71 to 74 ps after the
# mean behind three buffer levels; one level up took them to 2 to 6 ps and
# freed a 182 ps hold cell on an input path that then missed setup by
# 75 ps.)
source [file join [file dirname [info script]] eco_port.tcl]

proc group_offsets {pin_names} {
  set offsets [port_offsets]
  return [lmap pin_name $pin_names {lindex [dict get $offsets $pin_name] 0}]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

set target $::env(PORT_SKEW_TARGET)
set offsets [port_offsets]
set gates {}
dict for {pin_name figures} $offsets {
  set gate [clock_gate_of $pin_name]
  if {$gate ne ""} {
    dict lappend gates [$gate getName] $pin_name
  }
}
set moved_registers {}
dict for {gate_name pin_names} $gates {
  set values [lmap pin_name $pin_names {lindex [dict get $offsets $pin_name] 0}]
  if {[lindex [lsort -real $values] 0] <= $target} {
    continue
  }
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set moves 0
  while {$moves < 3 && [mean_of $values] > $target} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      note "Port gate $gate_name: no buffer above [$net getName], left at [format %.1f [mean_of $values]] ps"
      break
    }
    set up [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $up
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$up getName]]
    sta::delays_invalid
    set trial [group_offsets $pin_names]
    if {[lindex [lsort -real $trial] 0] < -$target} {
      $clock_pin disconnect
      $clock_pin connect $net
      est::estimate_parasitic_net [get_nets [$net getName]]
      est::estimate_parasitic_net [get_nets [$up getName]]
      sta::delays_invalid
      note "Port gate $gate_name: a move onto [$up getName] would put a register [format %.1f [lindex [lsort -real $trial] 0]] ps early, taken back"
      break
    }
    note [format "Port gate %s: clock pin onto %s, %d port registers from %.1f to %.1f ps after the mean" \
      $gate_name [$up getName] [llength $pin_names] [mean_of $values] [mean_of $trial]]
    set values $trial
    incr moves
  }
  if {$moves} {
    foreach pin_name $pin_names {
      if {[lindex [dict get $offsets $pin_name] 1]} {
        lappend moved_registers $pin_name
      }
    }
  }
}

# Hold cells alone on the input paths of moved registers, back to the
# port. A single-load buffer on the way (the input buffer) is passed and
# kept.
set freed 0
set empty_nets {}
set data_nets {}
foreach pin_name $moved_registers {
  set data [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
  set iterm [$data findITerm D]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && $steps < 16} {
    incr steps
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    if {!([string match HB* $master] || ([string match BUF* $master] && [string match hold* [$inst getName]]))} {
      if {![string match BUF* $master]} {
        break
      }
      set net $input
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
        dict set data_nets "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
      }
    }
    odb::dbInst_destroy $inst
    lappend empty_nets $net
    incr freed
    set net $input
  }
}
foreach name [dict keys $data_nets] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
}
sta::delays_invalid
note "Hold cells taken off the input paths of moved port registers: $freed"
summary "After port gates"

# ==========================================================================
# Signal slew
# ==========================================================================

source [file join [file dirname [info script]] eco_slew.tcl]
slew_repair $::env(SLEW_TARGET) slew_split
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

# Hold cells can drive pins over the slew target, so slew is repaired
# again and hold once more.
slew_repair $::env(SLEW_TARGET) slew_split_after_hold
foreach cell $::env(HOLD_CELLS) {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use $cell
}
summary "After second slew and hold repair"

# ECO_TRIAL = 1 stops here: the edits' figures, no placement, route or
# database
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"} {
  note "Trial: stopped before placement, nothing written"
  close $report
  exit 0
}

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

# Nets emptied by the freed hold cells are destroyed only now, because
# destroying them during the incremental route crashes the global router.
foreach net $empty_nets {
  odb::dbNet_destroy $net
}

source [file join [file dirname [info script]] eco_route.tcl]
eco_route $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(ECO_OUT)
