# ==========================================================================
# eco_top_round4.tcl   Fourth top ECO round on extracted parasitics
# ==========================================================================

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SETUP_MARGIN SLEW_TARGET PORT_SKEW_TARGET
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_round4: $name is not set"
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

set report [open $::env(REPORT) w]
source [file join [file dirname [info script]] eco_top_procs.tcl]
source [file join [file dirname [info script]] eco_top_round3_procs.tcl]

summary "Before"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
}

# Cells that this round added, resized or moved
proc edited {inst} {
  upvar #0 masters masters
  set name [$inst getName]
  return [expr {![dict exists $masters $name]
                || [dict get $masters $name] ne "[[$inst getMaster] getName] [$inst getLocation]"}]
}

# ==========================================================================
# Long nets
# ==========================================================================

# First, since the estimate of a single net needs the resizer set up, which
# its first edit does. The lanes' views limit the transition at their pins,
# so the nets into them are repeated too, a second time where the first
# repeater leaves them over the target. Each pass's repeaters are legalized
# before the next pass reads the slews, since a point halfway can lie over
# a lane.
for {set pass 1} {$pass <= 2} {incr pass} {
  set count [repeat_long_nets $::env(SLEW_TARGET) BUFx6f_ASAP7_75t_L slew_repeater_round4_$pass 1]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match slew_repeater_round4_${pass}_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set farthest [expr {[llength $names] ? [legalize_cells $names] : 0.0}]
  note [format "Long nets, pass %d: %d repeaters, legalized up to %.1f um from their points" $pass $count $farthest]
}
summary "After long nets"

# ==========================================================================
# Port skew
# ==========================================================================

# A late port register's last split stage goes when the stage ahead of it
# is a clock buffer too.
lassign [::clock_arrival::measure clk] name latencies means
set mean [expr {1e12 * [dict get $means slow]}]
set bypassed {}
foreach pin [port_register_pins] {
  if {![dict exists $latencies $pin]} {
    continue
  }
  set late [expr {1e12 * [dict get $latencies $pin slow] - $mean}]
  if {$late <= $::env(PORT_SKEW_TARGET)} {
    continue
  }
  set stage [driver_of [sta::sta_to_db_pin $pin]]
  if {$stage eq "" || ![string match clk_slew_split_* [$stage getName]]} {
    continue
  }
  set ahead [driver_of [$stage findITerm A]]
  if {$ahead ne "" && [string match BUF* [[$ahead getMaster] getName]]} {
    dict set bypassed [$stage getName] [format "%s %+.1f ps" [get_full_name $pin] $late]
  }
}
dict for {stage reason} $bypassed {
  set upstream [get_full_name [get_nets -of_objects [get_pins $stage/A]]]
  remove_buffers $stage
  estimate [list [get_nets $upstream]]
  note "Port skew: split stage $stage bypassed ($reason)"
}
summary "After port skew"

# ==========================================================================
# Extraction
# ==========================================================================

# The hold cells on the issue path stay: taken out, they left it at
# -62.4 ps from result_commit, whose clock arrives 86 ps after the other
# result registers', and put 103 endpoints under the hold margin
set hold_cells [concat $::env(HOLD_CELLS)]
foreach cell $hold_cells {
  unset_dont_use $cell
}
note "Nets on the extraction again, but the [restore_extraction $::env(ECO_SPEF) $before] that this round changed"
summary "After extraction"

# ==========================================================================
# Hold
# ==========================================================================

test_inputs free
# The smallest hold cell costs up to 30 ps at SS on a short net
set hold_cell_cost 35.0
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round4
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round4b
foreach cell $hold_cells {
  set_dont_use $cell
}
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

set after [net_signatures]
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
