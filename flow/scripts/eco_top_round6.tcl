# ==========================================================================
# eco_top_round6.tcl   Sixth top ECO round on extracted parasitics
# ==========================================================================

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS DONT_USE
              HOLD_MARGIN SETUP_MARGIN SLEW_TARGET PORT_SKEW_TARGET
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_round6: $name is not set"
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

# The estimate of a single net needs the resizer set up, which a whole
# estimate read back from the extraction does
set_up_estimates $::env(ECO_SPEF)

# ==========================================================================
# Hold cells on setup paths
# ==========================================================================

# The issue path from result_operation[316] ran through a hold cell of
# 128 ps that the miss table's entry registers need; its loads on setup
# paths move ahead of it, and hold at the pin below gives those entry
# registers delay cells of their own.
set hold_cells [concat $::env(HOLD_CELLS)]
note "Hold cell loads moved ahead of their cells: [move_loads_ahead_of_hold_cells $::env(SETUP_MARGIN) $hold_cells]"
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After hold cells"

# ==========================================================================
# Threshold voltage
# ==========================================================================

# The cells of the issue path were mostly LVT and RVT. Their SLVT flavours
# have the same footprint and pins, so no cell moves and no net is routed
# again.
set swapped [swap_to_slvt $::env(SETUP_MARGIN) 300 8]
note "Cells swapped to SLVT: [llength $swapped]"
foreach item $swapped {
  note "  [lindex $item 0] from [lindex $item 1]"
}
summary "After SLVT"

# ==========================================================================
# Sizing in place
# ==========================================================================

# A stronger cell that fits in the free span around a cell moves no other
# cell; its nets keep their extraction
note "Cells sized in place: [size_in_place $::env(SETUP_MARGIN) 50 150]"
summary "After sizing in place"

# ==========================================================================
# Extraction
# ==========================================================================

foreach cell $hold_cells {
  unset_dont_use $cell
}
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After extraction"

# ==========================================================================
# Long nets
# ==========================================================================

# Repeaters along the channels for the nets over the slew target, each at
# the free place nearest its point, then legalized with every other cell
# locked
set repeaters [repeat_along_channels $::env(SLEW_TARGET) BUFx6f_ASAP7_75t_L slew_channel_round6]
set farthest [expr {[llength $repeaters] ? [legalize_cells $repeaters] : 0.0}]
note [format "Repeaters along the channels: %d, legalized up to %.1f um from their places" [llength $repeaters] $farthest]
note "Nets on the extraction again, but the [restore_changed_connections $::env(ECO_SPEF) $connections] whose pins changed"
summary "After long nets"
# ==========================================================================
# Hold
# ==========================================================================

test_inputs free
# The smallest hold cell costs up to 30 ps at SS on a short net
set hold_cell_cost 35.0
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round6
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round6b
foreach cell $hold_cells {
  set_dont_use $cell
}
# An insertion may estimate every net whose cell changed flavour or size,
# so the round is judged on the extraction again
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
delete_cells $::hold_cells_emptied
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
remake_nets [dict keys $changed_nets]
note "Nets rerouted: [dict size $changed_nets]"

global_route -end_incremental

# A stop at a pin without access point is left to the marker route, in a
# session of its own, since a route restarted here starts from far more
# markers (eco_route.tcl)
source [file join [file dirname [info script]] eco_route.tcl]
eco_route $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(ECO_OUT)
