# ==========================================================================
# eco_lane_round3.tcl   Third lane ECO round, clock slew, port skew, slew and hold
# ==========================================================================

foreach name {LIBERTY_TCL ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS HOLD_MARGIN
              CLOCK_SLEW_TARGET SLEW_TARGET PORT_SKEW_TARGET MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_lane_round3: $name is not set"
    exit 2
  }
}

source $::env(LIBERTY_TCL)
read_db $::env(ECO_DB)
source $::env(LAYER_RC)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set report [open $::env(REPORT) w]
proc note {text} {
  upvar #0 report report
  puts $report $text
  flush $report
  puts $text
}

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
est::set_parasitics_src placement

# ==========================================================================
# Figures
# ==========================================================================

proc corner_slew {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return 0.0
  }
  set scene [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
}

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
  set hold {}
  foreach corner {slow typical fast} {
    lappend hold [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  set slow_over 0
  foreach pin [get_pins -hierarchical *] {
    if {[corner_slew $pin slow] > 320.0} {
      incr slow_over
    }
  }
  set clock_worst 0.0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set clock_worst [expr {max($clock_worst, [corner_slew $pin typical])}]
  }
  lassign [port_skew slow] skew skew_pin
  note [format "%-20s setup %6.1f  hold SS/TT/FF %s  slew SS > 320: %2d  clock slew TT %5.1f  port skew SS %5.1f (%s)" \
    $label $setup [join $hold /] $slow_over $clock_worst $skew $skew_pin]
}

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
# Clock pins over the slew target
# ==========================================================================

# The second round's route can take clock pins over the limit again (a
# rebuilt lane: 62.2 ps before the second round, 67.4 ps after it). Pins
# over CLOCK_SLEW_TARGET at TT are split off their leaf nets as in the
# second round; only their leaf nets then carry an estimate.
source [file join [file dirname [info script]] eco_clock_split.tcl]
set count [clock_split_over $::env(CLOCK_SLEW_TARGET) clock_slew_round3]
note "Clock pins over $::env(CLOCK_SLEW_TARGET) ps at TT split off their leaf nets: $count"
summary "After clock splits"

# ==========================================================================
# Late port registers
# ==========================================================================

# The earlier routes can leave ungated port registers late. They are
# lifted up their tree before hold is repaired.
source [file join [file dirname [info script]] eco_port.tcl]
set lifted [port_register_lift $::env(PORT_SKEW_TARGET)]
note "Clock nets changed by port register lifts: [llength $lifted]"
summary "After port register lifts"

# ==========================================================================
# Signal slew
# ==========================================================================

# The earlier rounds' routes can leave signal pins over the limit (a
# rebuilt lane: 3 pins over 320 ps at SS after the first round's route).
# The last round repairs them as the first does (eco_slew.tcl).
source [file join [file dirname [info script]] eco_slew.tcl]
slew_repair $::env(SLEW_TARGET) slew_split_round3
summary "After slew repair"

# ==========================================================================
# Hold
# ==========================================================================

# Every other clock arrival is the extracted one. The second round
# estimated its rerouted root net of the regs group from placement and
# read 15.0 ps of hold at FF, where sign-off then found three staging read
# flags 12.6 ps short.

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
slew_repair $::env(SLEW_TARGET) slew_split_round3_after_hold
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
# Placement of new cells
# ==========================================================================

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
