# ==========================================================================
# eco_top_round3.tcl   Third top ECO round on extracted parasitics
# ==========================================================================

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SETUP_MARGIN SLEW_TARGET PORT_SKEW_TARGET
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_round3: $name is not set"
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
# its first edit does
note "Long nets: [repeat_long_nets $::env(SLEW_TARGET) BUFx6f_ASAP7_75t_L slew_repeater_round3] repeaters"
summary "After long nets"

# ==========================================================================
# Port skew
# ==========================================================================

# The first round's clock splits put the verdict queue's claim registers
# 60 ps after the port registers' mean, behind two split stages in a row. A
# late port register's last split stage goes when the stage ahead of it is
# a clock buffer too.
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
# Buffers on setup paths
# ==========================================================================

# The issue path's select nets set the limit: their buffers sat at the
# driver's end of nets whose 40 to 75 loads run up to 45 um away along the
# L0 operation column
test_inputs func
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved [place_buffers_at_loads $::env(SETUP_MARGIN) 5.0 40.0 $::env(SLEW_TARGET)]
  note "Buffers on setup paths, pass $pass: $moved moved"
  if {!$moved} {
    break
  }
}
summary "After setup buffers"

# ==========================================================================
# Hold cells on setup paths
# ==========================================================================

set hold_cells [concat $::env(HOLD_CELLS)]
foreach cell $hold_cells {
  unset_dont_use $cell
}
test_inputs func
lassign [size_down_hold_cells $hold_cells $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)] under removed
note "Hold cells under the setup margin: $under, $removed taken out"

# A move tried and taken back, or a hold cell sized and sized back, leaves
# its nets on the estimate, which read up to 32 ps of setup worse than the
# extraction on the fill buffer's input nets. Every net goes back to the
# extraction, and each net that this round changed, and that the route
# makes again, to the estimate.
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set changed {}
dict for {name members} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend changed $net
    }
  }
}
estimate $changed
note "Nets on the extraction again, but the [llength $changed] that this round changed"
summary "After hold cells"

# ==========================================================================
# Hold
# ==========================================================================

test_inputs free
# The smallest hold cell costs up to 30 ps at SS on a short net
set hold_cell_cost 35.0
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round3
repair_hold_at_pins $::env(HOLD_MARGIN) $::env(SETUP_MARGIN) $hold_cells BUFx2_ASAP7_75t_SL hold_round3b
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
