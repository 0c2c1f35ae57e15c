# ==========================================================================
# eco_top.tcl   Routed top ECO for clock slew, port skew, slew, setup, hold
# ==========================================================================

# Works on the routed top with the extraction of its own session. Nets
# that an edit touches are estimated from placement and every other net
# keeps the extraction. Unchanged cells are locked while the new and
# resized ones are legalized, and only nets whose pins changed or moved are
# routed again.

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SETUP_MARGIN SLEW_TARGET CLOCK_SLEW_TARGET PORT_SKEW_TARGET CLOCK_BUFFER
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top: $name is not set"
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
set touched {}

# ==========================================================================
# Clock pin slew
# ==========================================================================

# The top's ungated registers are few and spread over the die, so some hang
# 50 to 160 um from the buffer of their tree net and see twice the slew
# limit. The register pins over the target are grouped from the farthest
# one out, each group within 12 um of its first pin and at most eight
# strong, and every group more than 8 um from the driver gets a buffer of
# its own at its centre, on the same net. Other loads of the net stay.
set split_nets {}
foreach pin [clock_pins] {
  if {[corner_slew $pin typical] > $::env(CLOCK_SLEW_TARGET)} {
    dict lappend split_nets [get_full_name [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
}
# A group that holds a port register is driven from the net above the
# leaf buffer that fed it, so that its new stages take that buffer's place
# in the path instead of adding to it. Added below the leaf, they put the
# queues' control registers 35 ps further from the mean (port skew 55.5 to
# 91.1 ps at SS).
set port_pins {}
foreach pin [port_register_pins] {
  dict set port_pins [get_full_name $pin] 1
}
set split_count 0
set port_chains {}
dict for {net_name over} $split_nets {
  set db_net [[lindex $over 0] getNet]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    note "Clock slew: $net_name has no cell driver, left as it is"
    continue
  }
  set origin [centre $driver]
  set remaining [lsort -real -decreasing -index 1 \
    [lmap iterm $over {list $iterm [distance [centre $iterm] $origin]}]]
  while {[llength $remaining]} {
    lassign [lindex $remaining 0] seed seed_distance
    set seed_place [centre $seed]
    set group {}
    set rest {}
    foreach entry $remaining {
      set iterm [lindex $entry 0]
      if {[llength $group] < 8 && [distance [centre $iterm] $seed_place] <= 12.0} {
        lappend group $iterm
      } else {
        lappend rest $entry
      }
    }
    set remaining $rest
    if {$seed_distance <= 8.0} {
      note "Clock slew: [llength $group] pins of $net_name lie within 8 um of the driver, left as they are"
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [centre $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set count [llength $group]
    set name clk_slew_split_$split_count
    set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lappend touched [get_nets $net_name]
    insert_buffer -load_pins $pins -buffer_cell $::env(CLOCK_BUFFER) \
      -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name $name -net_name $name
    set stage [new_stage [lindex $group 0]]
    lappend touched [get_nets -of_objects [lindex $pins 0]]
    # A group far from its driver also gets repeaters along the way, about
    # 45 um apart, since the wire's own RC gives the new buffer's input a
    # slew as poor as the pins had
    set group_x [expr {$x / $count}]
    set group_y [expr {$y / $count}]
    lassign $origin origin_x origin_y
    set group_distance [distance [list $group_x $group_y] $origin]
    set repeaters [expr {int($group_distance / 45.0)}]
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set input [$stage findITerm A]
      set input_pin [get_pins [$stage getName]/A]
      insert_buffer -load_pins $input_pin -buffer_cell $::env(CLOCK_BUFFER) \
        -location [list [expr {$origin_x + $fraction * ($group_x - $origin_x)}] [expr {$origin_y + $fraction * ($group_y - $origin_y)}]] \
        -buffer_name ${name}_repeater_$index -net_name ${name}_repeater_$index
      set stage [new_stage $input]
      lappend touched [get_nets -of_objects $input_pin]
    }
    set lifted_to ""
    set holds_port 0
    foreach pin $pins {
      if {[dict exists $port_pins [get_full_name $pin]]} {
        set holds_port 1
      }
    }
    if {$holds_port} {
      set leaf [$driver getInst]
      if {[string match BUF* [[$leaf getMaster] getName]]} {
        set upper [[$leaf findITerm A] getNet]
        set top_input [$stage findITerm A]
        lappend touched [get_nets -of_objects [get_pins [$stage getName]/A]]
        $top_input disconnect
        $top_input connect $upper
        lappend touched [get_nets -of_objects [get_pins [$stage getName]/A]]
        set lifted_to ", driven from [$upper getName] as it holds port registers"
      }
      lappend port_chains [list [$stage getName] [lmap pin $pins {get_full_name $pin}]]
    }
    note "Clock slew: $count pins of $net_name behind a new buffer, [format %.1f $seed_distance] um from the driver at most, $repeaters repeaters$lifted_to"
    incr split_count
  }
}
foreach net [lsort -unique $touched] {
  est::estimate_parasitic_net $net
}

# A far group with port registers gets a chain of stages, which can make
# them late even when driven from above the leaf. The chain's input then
# climbs the tree one buffer at a time, at most eight, while one of them
# is over the target. A climb that makes one early by more than the target
# is taken back.
proc group_offsets {pin_names} {
  lassign [::clock_arrival::measure clk] name latencies means
  set mean [dict get $means slow]
  set offsets {}
  foreach pin_name $pin_names {
    set pin [get_pins $pin_name]
    if {[dict exists $latencies $pin]} {
      lappend offsets [expr {1e12 * ([dict get $latencies $pin slow] - $mean)}]
    }
  }
  return [lsort -real $offsets]
}
proc chain_estimate {stage_name} {
  est::estimate_parasitic_net [get_nets -of_objects [get_pins $stage_name/A]]
  sta::delays_invalid
}
foreach chain $port_chains {
  lassign $chain stage_name pin_names
  set offsets [group_offsets $pin_names]
  if {![llength $offsets]} {
    continue
  }
  set input [[$block findInst $stage_name] findITerm A]
  set climbs 0
  while {$climbs < 8 && [lindex $offsets end] > $::env(PORT_SKEW_TARGET)} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set driver_name [[$driver getInst] getName]
    $input disconnect
    $input connect $upper
    chain_estimate $stage_name
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver_name/A]]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver_name/Y]]
    set trial [group_offsets $pin_names]
    if {[lindex $trial 0] < -$::env(PORT_SKEW_TARGET)} {
      $input disconnect
      $input connect $net
      chain_estimate $stage_name
      est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver_name/A]]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver_name/Y]]
      note [format "Clock slew: chain %s onto %s would put a port register %.1f ps before the mean, taken back" \
        $stage_name [$upper getName] [expr {-[lindex $trial 0]}]]
      break
    }
    note [format "Clock slew: chain %s onto %s, its port registers %.1f to %.1f ps after the mean at most" \
      $stage_name [$upper getName] [lindex $offsets end] [lindex $trial end]]
    set offsets $trial
    incr climbs
  }
}

# Buffers that the splits left without loads
set dead_names [lmap net $touched {get_full_name $net}]
while {[llength $dead_names]} {
  set upstream {}
  foreach name [lsort -unique $dead_names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    note "Clock slew: [$inst getName] drives no load after the splits, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL" && [llength [$input getITerms]]} {
      lappend upstream [$input getName]
      set other [lindex [$input getITerms] 0]
      est::estimate_parasitic_net [get_nets -of_objects [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]]
    }
  }
  set dead_names $upstream
}
sta::delays_invalid
summary "After clock splits"

# ==========================================================================
# Port skew
# ==========================================================================

# A clk port register that arrives earlier than the target before the mean
# gets delay stages ahead of its clock pin, behind a clock gate too. Late
# registers behind a clock gate are left to their gate. One that arrives
# late and has no gate is only reported: moving
# such registers onto an earlier tree net, tried on the top of route 01
# and route 03, broke hold by 70 to 130 ps, since their new arrival could
# not be estimated well enough before the net was routed. Arrivals are the
# slow corner's, in ps.
proc ungated {pin} {
  # Walks up from a clock pin through buffers and inverters; false at a
  # clock gate
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} {
      return 1
    }
    set reference [get_property [get_cells -of_objects [lindex $drivers 0]] ref_name]
    if {[string match ICG* $reference]} {
      return 0
    }
    if {![string match BUF* $reference] && ![string match INV* $reference] && ![string match CKINV* $reference]} {
      return 1
    }
    set pin [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction==input"]
  }
}

lassign [::clock_arrival::measure clk] name latencies means
set mean [expr {1e12 * [dict get $means slow]}]
set stage_delay 28.0
set port_touched {}
set port_count 0
set gated_count 0
set gated_worst 0.0
set gated_pin ""
foreach pin [port_register_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $latencies $pin]} {
    continue
  }
  set late [expr {1e12 * [dict get $latencies $pin slow] - $mean}]
  if {abs($late) <= $::env(PORT_SKEW_TARGET)} {
    continue
  }
  if {$late > 0 && ![ungated $pin]} {
    incr gated_count
    if {abs($late) > abs($gated_worst)} {
      set gated_worst $late
      set gated_pin $pin_name
    }
    continue
  }
  if {$late > 0} {
    note "Port skew: $pin_name [format %+.1f $late] ps from the mean, left as it is"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set place [centre $iterm]
  set stages [expr {min(3, int(ceil((-$late - $::env(PORT_SKEW_TARGET) / 2.0) / $stage_delay)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name clk_port_delay_${port_count}_$stage
    insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_BUFFER) -location $place \
      -buffer_name $name -net_name $name
    new_stage $iterm
  }
  incr port_count
  lappend port_touched [get_nets -of_objects $pin]
  note "Port skew: $pin_name [format %+.1f $late] ps from the mean, $stages delay stages"
}
if {$gated_count} {
  note "Port skew: $gated_count registers behind clock gates over the target, left to their gates, worst $gated_pin [format %+.1f $gated_worst] ps"
}
foreach net [lsort -unique $port_touched] {
  est::estimate_parasitic_net $net
}
summary "After port skew"

# ==========================================================================
# Signal slew
# ==========================================================================

repair_design
sta::delays_invalid

# repair_design judges each net by its own estimate, which leaves some nets
# over the target on the extracted parasitics. Their loads more than 10 um
# from the driver move behind a buffer beside the driver.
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
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]]} {
    note "Slew: $net_name is a clock net, left to the clock edits"
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    note "Slew: $net_name has no single cell driver, left as it is"
    continue
  }
  set driver_place [centre [sta::sta_to_db_pin $driver]]
  set far {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if {[distance [centre [sta::sta_to_db_pin $load]] $driver_place] > 10.0} {
      lappend far $load
    }
  }
  if {![llength $far]} {
    set far [get_pins -of_objects $net -filter "direction == input"]
  }
  insert_buffer -load_pins $far -buffer_cell $far_master -location $driver_place \
    -buffer_name slew_split_$far_split -net_name slew_split_$far_split
  note "Slew: [llength $far] loads of $net_name behind slew_split_$far_split"
  incr far_split
}
summary "After slew repair"

# ==========================================================================
# Setup and hold
# ==========================================================================

test_inputs func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -max_passes 4 -verbose
test_inputs free
summary "After setup repair"

foreach cell $::env(HOLD_CELLS) {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use $cell
}
summary "After hold repair"
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  note "Stopped before placement and routing (ECO_STOP_BEFORE_ROUTE)"
  close $report
  exit 0
}

# ==========================================================================
# Placement of new and resized cells
# ==========================================================================

# The incremental global route starts only now. Started before the edits,
# it stopped the setup repair at the first resized cell (GRT-0703), since a
# database read from disk holds no global routes whose pins could follow.
# Each net that the edits changed is marked for it by taking one of its
# pins off and putting it back.
set edited [net_signatures]
global_route -start_incremental
set marked 0
dict for {name members} $edited {
  if {[dict exists $before $name] && [dict get $before $name] eq $members} {
    continue
  }
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
  incr marked
}
note "Nets changed by the edits: $marked"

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

# A new buffer that repair_design put over a lane finds no free site within
# the legalizer's default search (27 um) with every other cell locked; the
# search is then widened to 150 um
set_placement_padding -global -left 1 -right 1
if {[catch {detailed_placement} message]} {
  note "Legalization with the default search failed ($message), widened to 150 um"
  detailed_placement -max_displacement {150 150}
}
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
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets rerouted: [dict size $changed_nets]"

global_route -end_incremental

# A stop at a pin without access point is left to the marker route, in a
# session of its own, since a route restarted here starts from far more
# markers
source [file join [file dirname [info script]] eco_route.tcl]
eco_route $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(ECO_OUT)
