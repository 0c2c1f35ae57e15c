# ==========================================================================
# eco_top_round7.tcl   Seventh top ECO round on extracted parasitics
# ==========================================================================

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS DONT_USE
              HOLD_MARGIN SETUP_MARGIN SLEW_TARGET PORT_SKEW_TARGET
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT ECO_MARKERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_round7: $name is not set"
    exit 2
  }
}

source $::env(LIBERTY_TCL)
foreach corner {slow fast typical} {
  read_liberty -corner $corner [file join $::env(LANE_VIEWS) dedup_lane_$corner.lib]
}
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
est::set_parasitics_src placement

# The flow's barred cells stay barred to the sizing and swaps below
foreach pattern [concat $::env(DONT_USE)] {
  set barred [get_lib_cells -quiet */$pattern]
  if {[llength $barred]} {
    set_dont_use $barred
  }
}

set report [open $::env(REPORT) w]
source [file join [file dirname [info script]] eco_top_procs.tcl]
source [file join [file dirname [info script]] eco_top_round3_procs.tcl]
source [file join [file dirname [info script]] eco_top_round6_procs.tcl]
source [file join [file dirname [info script]] eco_top_round7_procs.tcl]

summary "Before"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set before [net_signatures_flavour_blind]
set connections [net_connections]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] "[flavour_blind [[$inst getMaster] getName]] [$inst getLocation]"
}

# Cells that this round added, resized or moved; a change of flavour alone
# leaves a cell as it was
proc edited {inst} {
  upvar #0 masters masters
  set name [$inst getName]
  return [expr {![dict exists $masters $name]
                || [dict get $masters $name] ne "[flavour_blind [[$inst getMaster] getName]] [$inst getLocation]"}]
}

# ==========================================================================
# Estimates
# ==========================================================================

set_up_estimates $::env(ECO_SPEF)

# ==========================================================================
# Router markers
# ==========================================================================

# The nets that the last route left with markers are made again, so that
# the router routes them afresh from new guides
set markers [marker_nets $::env(ECO_MARKERS)]
note "Nets with router markers: [llength $markers]"
foreach name $markers {
  note "  $name"
}

# ==========================================================================
# Slew
# ==========================================================================

# The select net of the L0 operation ran 74 um on M2 and M3 from a buffer
# below its loads; a clone of the driver takes its farther half
set clones [clone_for_far_loads $::env(SLEW_TARGET) clone_round7]
note "Driver clones kept: [llength $clones]"
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After clones"

# Repeaters along the channels for the nets still over the slew target,
# such as a register's output that crosses to the far side of a lane
set repeaters [repeat_along_channels $::env(SLEW_TARGET) BUFx6f_ASAP7_75t_L slew_channel_round7]
set farthest [expr {[llength $repeaters] ? [legalize_cells $repeaters] : 0.0}]
note [format "Repeaters along the channels: %d, legalized up to %.1f um from their places" [llength $repeaters] $farthest]
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After long nets"

# ==========================================================================
# Threshold voltage
# ==========================================================================

# Setup-path cells and the registers that capture them become SLVT: same
# footprint and pins, so no cell moves and no net is routed again
set swapped [swap_to_slvt $::env(SETUP_MARGIN) 300 8]
note "Cells swapped to SLVT: [llength $swapped]"
foreach item $swapped {
  note "  [lindex $item 0] from [lindex $item 1]"
}
set registers [swap_capture_registers $::env(SETUP_MARGIN)]
note "Capture registers swapped to SLVT: [llength $registers]"
foreach item $registers {
  note "  [lindex $item 0] from [lindex $item 1]"
}
summary "After SLVT"

# ==========================================================================
# Port skew
# ==========================================================================

# The fill buffer's pin registers sit behind a useful-skew delay stage and
# lay up to 64.7 ps after the mean arrival on the sixth round's route
set stages [shorten_skew_stages $::env(PORT_SKEW_TARGET) 5.0]
note "Clock stages swapped to SLVT for port skew: [llength $stages]"
foreach item $stages {
  note "  [lindex $item 0] from [lindex $item 1]"
}
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After port skew"

# The registers that the skew stages now clock earlier capture paths
# with less slack; their cells become SLVT as above
set swapped [swap_to_slvt $::env(SETUP_MARGIN) 300 8]
note "Cells swapped to SLVT after the skew stages: [llength $swapped]"
foreach item $swapped {
  note "  [lindex $item 0] from [lindex $item 1]"
}
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "Before hold repair"

# ==========================================================================
# Hold
# ==========================================================================

set hold_cells [concat $::env(HOLD_CELLS)]
foreach cell $hold_cells {
  unset_dont_use $cell
}
test_inputs free
# The smallest hold cell costs up to 30 ps at SS on a short net
set hold_cell_cost 35.0
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round7
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round7b
foreach cell $hold_cells {
  set_dont_use $cell
}
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After hold repair"
test_inputs func
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {cap slew}
test_inputs free
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [corner_slew $pin slow] > 320.0} {
    note [format "Slew over 320 ps at SS: %s %.1f" [get_full_name $pin] [corner_slew $pin slow]]
  }
}
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  note "Stopped before placement and routing (ECO_STOP_BEFORE_ROUTE)"
  close $report
  exit 0
}
# ==========================================================================
# Placement of new and resized cells
# ==========================================================================

# Every edit is made before the incremental global route starts, since a
# database read from disk holds no global routes whose pins a resized cell
# could follow (GRT-0703)
global_route -start_incremental
note "Cells placed by the ECO: [legalize_edited]"
check_placement -verbose

# ==========================================================================
# Routing
# ==========================================================================

set after [net_signatures_flavour_blind]
set changed_nets {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    dict set changed_nets $name 1
  }
}
foreach name $markers {
  dict set changed_nets $name 1
}
remake_nets [dict keys $changed_nets]
note "Nets rerouted: [dict size $changed_nets]"

global_route -end_incremental

# A stop at a pin without access point is left to the marker route, in a
# session of its own, since a route restarted here starts from far more
# markers (eco_route.tcl, sourced with the round's procedures)
eco_route $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(ECO_OUT)
