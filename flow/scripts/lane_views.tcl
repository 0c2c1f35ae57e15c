# ==========================================================================
# lane_views.tcl   Lane abstract and timing model, one corner
# ==========================================================================

foreach name {VIEW_CORNER VIEW_LIBS VIEW_DIR LANE_DB LANE_SDC LAYER_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "lane_views: $name is not set"
    exit 2
  }
}
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ==========================================================================
# Design, one corner
# ==========================================================================

# Only this corner's Liberty is read. With several corners loaded, every
# model gets the slow corner's clock-to-output.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(LANE_DB)
set block [ord::get_db_block]
source $::env(LAYER_RC)

# ==========================================================================
# Constraints without input drivers
# ==========================================================================

# write_timing_model adds the driving cell of the clock port to every arc,
# which makes hold at the top look 20 to 25 ps better than flat timing.
# The lane's flow SDC is flattened here with set_driving_cell left out.
proc flatten_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines "# from $included" [flatten_sdc $included]
      continue
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set view_sdc [file join $view_dir dedup_lane_views.sdc]
set channel [open $view_sdc w]
puts $channel [flatten_sdc $::env(LANE_SDC)]
close $channel

# ==========================================================================
# Parasitics and clocks by stage
# ==========================================================================

set cells 0
set placed_cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed_cells
  }
  if {[string match {clkbuf*} [$inst getName]]} {
    incr clock_buffers
  }
}
set placed [expr {$placed_cells > 0.9 * $cells}]
set clocked [expr {$clock_buffers > 0}]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The SDC places port budgets against the mean register arrival once the
# tree is built
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# Boundary views: the transition that the top delivers at each input
# (lane_transitions.tcl), for the setup arcs; hold arcs stay at an ideal one
set transitions ""
if {[info exists ::env(VIEW_TRANSITIONS)] && $::env(VIEW_TRANSITIONS) ne ""} {
  set transitions $::env(VIEW_TRANSITIONS)
  read_sdc $transitions
}

# A routed lane is read with its extraction of this corner, or with its
# only one
set spef ""
foreach candidate [list [file rootname $::env(LANE_DB)]_$corner.spef [file rootname $::env(LANE_DB)].spef] {
  if {$spef eq "" && [file exists $candidate]} {
    set spef $candidate
  }
}
if {$routed && $spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$placed} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none (unplaced)"
}

if {$clocked} {
  set_propagated_clock [all_clocks]
}

# The model must carry the lane's own insertion delay, but not the ideal
# source latency of the clocks
set_clock_latency -source 0 [all_clocks]

# ==========================================================================
# Views
# ==========================================================================

set library [file join $view_dir dedup_lane_$corner.lib]
write_timing_model -library_name dedup_lane_$corner -cell_name dedup_lane $library

source [file join [file dirname [info script]] liberty_limits.tcl]
lassign [limit_input_transitions $library $::env(VIEW_LIBS)] limit limited

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir dedup_lane.lef]
}

# ==========================================================================
# Insertion delay
# ==========================================================================

# The top balances its own registers against the mean late arrival at the
# lane's registers, which the Liberty's clock_tree_path arcs (earliest and
# latest register) do not give
set clock_insertion {}
foreach clock {clk ring_clk} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    puts stderr "lane_views: no $clock registers found"
    exit 2
  }
  lappend clock_insertion $clock [expr {$total / $count}]
}
set channel [open [file join $view_dir dedup_lane_$corner.insertion] w]
foreach {clock mean} $clock_insertion {
  puts $channel [format "%-9s %.1f" $clock $mean]
}
close $channel

set record [open [file join $view_dir dedup_lane_$corner.source] w]
puts $record "Database    $::env(LANE_DB)"
puts $record "SDC         $::env(LANE_SDC) (set_driving_cell removed)"
puts $record "Parasitics  $parasitics"
puts $record "Clocks      [expr {$clocked ? {propagated through the built tree} : {ideal}}]"
puts $record "Inputs      max_transition $limit ps on $limited pins"
puts $record "Transitions [expr {$transitions eq {} ? {ideal} : "setup arcs at [file tail $transitions]"}]"
close $record

utl::info FLW 960 "Lane view $library written from [file tail $::env(LANE_DB)], parasitics $parasitics."
