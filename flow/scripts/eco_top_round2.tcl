# ==========================================================================
# eco_top_round2.tcl   Second top ECO round on extracted parasitics
# ==========================================================================

foreach name {LIBERTY_TCL LANE_VIEWS ECO_DB ECO_SPEF ECO_SDC ECO_OUT ECO_LOG LAYER_RC FILL_CELLS HOLD_CELLS
              HOLD_MARGIN SETUP_MARGIN SETUP_GUARD SLEW_TARGET PORT_SKEW_TARGET DELAY_BUFFER CLOCK_REPEATER LANE_BOUNDARY
              MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_round2: $name is not set"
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

proc estimate {nets} {
  foreach net [lsort -unique $nets] {
    est::estimate_parasitic_net $net
  }
}

summary "Before"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ==========================================================================
# Hold buffers on setup paths
# ==========================================================================

# The first round judged the setup slack of each hold buffer on an estimate
# of the nets that it had touched, and put an HB4xp67 of 88 ps on the issue
# path. Every hold buffer whose output now reads less than the setup margin
# on the extraction is taken out; the hold repair below puts its delay back
# off the critical nets.
test_inputs func
set hold_masters $::env(HOLD_CELLS)
set removed {}
set worst_removed 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hold_masters} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  if {[string is double -strict $slack] && $slack < $::env(SETUP_MARGIN)} {
    lappend removed [$inst getName]
    set worst_removed [expr {min($worst_removed, $slack)}]
  }
}
set merged {}
foreach name $removed {
  lappend merged [get_full_name [get_nets -of_objects [get_pins $name/A]]] [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
}
# remove_buffers without arguments strips every buffer, the clock tree too
if {[llength $removed]} {
  remove_buffers {*}$removed
  estimate [lmap name $merged {set net [get_nets -quiet $name]; if {$net eq ""} continue; set net}]
}
note "Hold buffers taken off setup paths: [llength $removed], worst setup slack $worst_removed ps"
test_inputs free
summary "After hold buffers out"

# ==========================================================================
# Hold cells ahead of the lanes
# ==========================================================================

# Earlier stages left hold cells on port paths into the lanes that hold no
# longer needs on the extraction. On the rebuilt top an HB4xp67 of 186 ps on
# the write path into u_lane2 left 54 ps of hold to spare without it, and
# that path's setup held the lane's clock 81 ps above its pair limit. Each
# hold cell whose output reaches only lane inputs, through buffers, is taken
# out, and put back where hold at those pins falls under the margin in some
# corner with the test inputs free.
proc lane_input_loads {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {$master eq "dedup_lane"} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        return {}
      }
    }
  }
  return $pins
}

proc worst_hold {pins} {
  set worst 1e9
  foreach name $pins {
    foreach corner {slow typical fast} {
      set path [find_timing_paths -path_delay min -to [get_pins $name] -corner $corner -group_path_count 1]
      if {$path ne ""} {
        set worst [expr {min($worst, [get_property [lindex $path 0] slack])}]
      }
    }
  }
  return $worst
}

set lane_hold_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_masters} {
    set pins [lane_input_loads $inst]
    if {[llength $pins]} {
      lappend lane_hold_cells [list [$inst getName] $pins]
    }
  }
}
set freed 0
foreach entry $lane_hold_cells {
  lassign $entry name pins
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set place [centre [$inst findITerm Y]]
  set input_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
  set output_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  remove_buffers $name
  estimate [lmap net [list $input_net $output_net] {set found [get_nets -quiet $net]; if {$found eq ""} continue; set found}]
  set hold [worst_hold $pins]
  if {$hold < $::env(HOLD_MARGIN)} {
    insert_buffer -load_pins [lmap load $loads {get_pins $load}] -buffer_cell $master -location $place \
      -buffer_name $name -net_name $output_net
    set back [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction == output"]]
    estimate [list [get_nets -of_objects [get_pins [lindex $loads 0]]] \
      [get_nets -of_objects [get_pins [get_full_name $back]/A]]]
  } else {
    incr freed
  }
}
note [format "Hold cells ahead of the lanes: %d of %d taken out" $freed [llength $lane_hold_cells]]
summary "After lane hold cells out"

# ==========================================================================
# Lane clock balance
# ==========================================================================

# The lanes' clock pins hang on one chain of delay buffers, a root and two
# branches, which the tree step balanced on the lanes' single view latency.
# Flat timing pairs the registers behind each lane pin with the top's
# registers across it, and read up to 174 ps between them. LANE_BOUNDARY
# gives, for each lane pin, the latency of the registers behind it inside
# the lane, measured on the lane's own extraction. All arrivals are at SS,
# midway between early and late, in ps.
set behind {}
set channel [open $::env(LANE_BOUNDARY)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 5} {
    dict set behind [lindex $line 0] [lrange $line 1 2]
  }
}
close $channel
if {![dict size $behind]} {
  error "eco_top_round2: no pin latencies in $::env(LANE_BOUNDARY)"
}
set skew_limit 100.0
set skew_margin 15.0

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dedup_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort $lanes]

# Register pairs across each lane pin: the top register and the latency
# range behind the pin. get_fanin to a macro's input pin crashes OpenSTA,
# so it starts from the pins' drivers.
proc lane_pairs {lane} {
  upvar #0 behind behind
  set pairs {}
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set pin_name [lindex [split [get_full_name $pin] /] end]
    if {![dict exists $behind $pin_name]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $drivers]} {
        continue
      }
      set cells [get_fanin -to $drivers -flat -startpoints_only -only_cells]
    } else {
      set cells [get_fanout -from $pin -flat -endpoints_only -only_cells]
    }
    foreach cell $cells {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin ne ""} {
        lappend pairs [list [get_full_name $cell] {*}[dict get $behind $pin_name]]
      }
    }
  }
  return $pairs
}

proc top_arrivals {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set found {}
  dict for {pin corners} $latencies {
    dict set found [get_full_name [get_cells -of_objects $pin]] [expr {1e12 * [dict get $corners slow]}]
  }
  return $found
}

set pairs {}
foreach lane $lanes {
  dict set pairs $lane [lane_pairs $lane]
}

# Chain from the lanes' root back to the port, and its stage delay
set root [driver_of [[$block findInst [lindex $lanes 0]] findITerm clk]]
while {![string match *root* [$root getName]]} {
  set root [driver_of [$root findITerm A]]
}
set chain {}
set stage [driver_of [$root findITerm A]]
while {$stage ne "" && [string match *delay_buffer* [$stage getName]]} {
  lappend chain $stage
  set stage [driver_of [$stage findITerm A]]
}
set chain_delay [expr {[clock_arrival [[lindex $chain 0] getName]/Y slow] - [clock_arrival [[lindex $chain end] getName]/A slow]}]
set stage_delay [expr {$chain_delay / [llength $chain]}]

# The top's control registers across a lane pin (ready, valid, reset)
# arrive 40 to 80 ps before its record registers, while the lane's control
# registers arrive about 70 ps after its record registers, so no one pin
# arrival suits both. A top register whose pairs lie more than 60 ps below
# the lane's median gets delay stages ahead of its clock pin instead. Port
# registers are left to the port-skew step.
set arrival [top_arrivals]
set port_cells {}
foreach pin [port_register_pins] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set wanted {}
foreach lane $lanes {
  set values {}
  foreach pair [dict get $pairs $lane] {
    lassign $pair cell latency_min latency_max
    if {[dict exists $arrival $cell]} {
      lappend values [expr {[dict get $arrival $cell] - ($latency_min + $latency_max) / 2.0}]
    }
  }
  set values [lsort -real $values]
  set median [lindex $values [expr {[llength $values] / 2}]]
  foreach pair [dict get $pairs $lane] {
    lassign $pair cell latency_min latency_max
    if {![dict exists $arrival $cell] || [dict exists $port_cells $cell]} {
      continue
    }
    set value [expr {[dict get $arrival $cell] - ($latency_min + $latency_max) / 2.0}]
    if {$value < $median - 60.0} {
      set stages [expr {min(2, int(round(($median - $value - 30.0) / $stage_delay)))}]
      if {$stages > 0 && (![dict exists $wanted $cell] || [dict get $wanted $cell] < $stages)} {
        dict set wanted $cell $stages
      }
    }
  }
}
set control_count 0
dict for {cell stages} $wanted {
  set pin [get_pins $cell/CLK]
  set iterm [sta::sta_to_db_pin $pin]
  set place [centre $iterm]
  for {set index 0} {$index < $stages} {incr index} {
    set name clk_lane_pair_delay_${control_count}_$index
    insert_buffer -load_pins $pin -buffer_cell $::env(DELAY_BUFFER) -location $place \
      -buffer_name $name -net_name $name
    new_stage $iterm
    estimate [list [get_nets -of_objects $pin]]
  }
  note [format "Lane clock: %s %.1f ps, %d delay stages" $cell [dict get $arrival $cell] $stages]
  incr control_count
}

# Each lane pin then gets the arrival nearest its present one that keeps
# every pair within the limit less a margin, but no earlier than the setup
# slack into the lane allows
set arrival [top_arrivals]
set arrivals {}
set targets {}
set held {}
test_inputs func
foreach lane $lanes {
  set present [clock_arrival $lane/clk slow]
  dict set arrivals $lane $present
  set low -1e9
  set high 1e9
  foreach pair [dict get $pairs $lane] {
    lassign $pair cell latency_min latency_max
    if {![dict exists $arrival $cell]} {
      continue
    }
    set top [dict get $arrival $cell]
    set low [expr {max($low, $top - $latency_min - $skew_limit + $skew_margin)}]
    set high [expr {min($high, $top - $latency_max + $skew_limit - $skew_margin)}]
  }
  set slack 1e9
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      set value [get_property $pin slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
  }
  set floor [expr {$present - max(0.0, $slack - $::env(SETUP_MARGIN))}]
  set target [expr {min(max($present, $low), $high)}]
  if {$target < $floor} {
    note [format "Lane clock: %s held at %.1f ps by its input setup slack (%.1f ps), above the pair limit %.1f ps" $lane $floor $slack $high]
    set target $floor
    dict set held $lane 1
  }
  dict set targets $lane $target
  note [format "Lane clock: %s pin at %.1f ps, pairs allow %.1f to %.1f ps, input setup slack %.1f ps, target %.1f ps" \
    $lane $present $low $high $slack $target]
}
test_inputs free

# The chain's stages are taken out one at a time, from the root down,
# while the lane furthest above its target stays more than half a stage
# above it. Each lane pin then gets delay stages one at a time while it
# lies more than half its last stage below its target, or below it at all
# where the setup slack into the lane holds the target. Both are measured:
# a delay stage beside a pin buffer adds far less than a chain stage,
# whose wire it does not have (on a rebuild, 2 stages reckoned at
# 30.1 ps each left u_lane2 35 ps below its target and u_lane3 25 ps
# above its pair limit).
proc farthest_above {} {
  upvar #0 lanes lanes targets targets
  set worst -1e9
  foreach lane $lanes {
    set worst [expr {max($worst, [clock_arrival $lane/clk slow] - [dict get $targets $lane])}]
  }
  return $worst
}
set bypass 0
while {$bypass < [llength $chain] - 1 && [farthest_above] > $stage_delay / 2.0} {
  set gone [lindex $chain $bypass]
  set kept_net [[[lindex $chain [expr {$bypass + 1}]] findITerm Y] getNet]
  set root_input [$root findITerm A]
  $root_input disconnect
  $root_input connect $kept_net
  set output [[$gone findITerm Y] getNet]
  odb::dbInst_destroy $gone
  if {![llength [$output getITerms]]} {
    odb::dbNet_destroy $output
  }
  estimate [list [get_nets [$kept_net getName]]]
  incr bypass
}
note [format "Lane chain: %d stages, %.1f ps each, %d taken out, farthest lane %.1f ps above its target" \
  [llength $chain] $stage_delay $bypass [farthest_above]]

set delay_count 0
foreach lane $lanes {
  set target [dict get $targets $lane]
  set present [clock_arrival $lane/clk slow]
  set step [expr {$stage_delay / 2.0}]
  set pin_buffer [driver_of [[$block findInst $lane] findITerm clk]]
  set input [$pin_buffer findITerm A]
  set place [centre $input]
  set stages 0
  set short [expr {[dict exists $held $lane] ? 0.0 : $step / 2.0}]
  while {$stages < 8 && $present < $target - $short} {
    set name clk_lane_delay_$delay_count
    insert_buffer -load_pins [get_pins [$pin_buffer getName]/A] -buffer_cell $::env(DELAY_BUFFER) \
      -location $place -buffer_name $name -net_name $name
    set new [new_stage $input]
    estimate [list [get_nets -of_objects [get_pins [$pin_buffer getName]/A]]]
    set pin_buffer $new
    set input [$new findITerm A]
    set arrived [clock_arrival $lane/clk slow]
    set step [expr {max(1.0, $arrived - $present)}]
    set present $arrived
    if {![dict exists $held $lane]} {
      set short [expr {$step / 2.0}]
    }
    incr stages
    incr delay_count
  }
  if {$stages} {
    note [format "Lane clock: %d delay stages ahead of the pin buffer of %s, the last %.1f ps" $stages $lane $step]
  }
}
set arrivals {}
foreach lane $lanes {
  dict set arrivals $lane [clock_arrival $lane/clk slow]
}
note [format "Lane clock pins at SS after: %s" [join [lmap lane $lanes {format "%s %.1f (target %.1f)" $lane [dict get $arrivals $lane] [dict get $targets $lane]}] ", "]]
summary "After lane clock balance"
if {[info exists ::env(ECO_STOP_AFTER_LANES)] && $::env(ECO_STOP_AFTER_LANES)} {
  foreach pin [clock_pins] {
    if {[corner_slew $pin typical] > 60.0} {
      note [format "Clock pin over 60 ps at TT: %s %.1f" [get_full_name $pin] [corner_slew $pin typical]]
    }
  }
  close $report
  exit 0
}

# ==========================================================================
# Port skew
# ==========================================================================

# The first round's clock splits for far registers used the smallest tree
# buffer, which put the queues' control registers up to 69 ps after the
# port registers' mean. The split stages ahead of a late port register are
# sized up to the repeater cell. Their nets keep the extraction, since the
# wires stay and only the pins change, and an estimate of a clock net reads
# about 30% over the extraction.
lassign [::clock_arrival::measure clk] name latencies means
set mean [expr {1e12 * [dict get $means slow]}]
set resized {}
foreach pin [port_register_pins] {
  if {![dict exists $latencies $pin]} {
    continue
  }
  set late [expr {1e12 * [dict get $latencies $pin slow] - $mean}]
  if {$late <= $::env(PORT_SKEW_TARGET)} {
    continue
  }
  set stage [driver_of [sta::sta_to_db_pin $pin]]
  while {$stage ne "" && [string match clk_slew_split_* [$stage getName]]} {
    if {[[$stage getMaster] getName] ne $::env(CLOCK_REPEATER)} {
      replace_cell [get_cells [$stage getName]] $::env(CLOCK_REPEATER)
      dict set resized [$stage getName] 1
    }
    set stage [driver_of [$stage findITerm A]]
  }
}
note "Port skew: [dict size $resized] clock split stages sized up to $::env(CLOCK_REPEATER)"

# With the late ones earlier, the mean moves and a few early registers
# behind clock gates cross the target. Each gets delay stages of its own
# ahead of its clock pin.
lassign [::clock_arrival::measure clk] name latencies means
set mean [expr {1e12 * [dict get $means slow]}]
set early_count 0
foreach pin [port_register_pins] {
  if {![dict exists $latencies $pin]} {
    continue
  }
  set late [expr {1e12 * [dict get $latencies $pin slow] - $mean}]
  if {$late >= -$::env(PORT_SKEW_TARGET)} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set place [centre $iterm]
  set stages [expr {min(2, int(ceil((-$late - $::env(PORT_SKEW_TARGET) / 2.0) / $stage_delay)))}]
  for {set index 0} {$index < $stages} {incr index} {
    set name clk_port_delay_round2_${early_count}_$index
    insert_buffer -load_pins $pin -buffer_cell $::env(DELAY_BUFFER) -location $place \
      -buffer_name $name -net_name $name
    new_stage $iterm
    estimate [list [get_nets -of_objects $pin]]
  }
  note "Port skew: [get_full_name $pin] [format %+.1f $late] ps from the mean, $stages delay stages"
  incr early_count
}
summary "After port skew"

# ==========================================================================
# Clock net slew
# ==========================================================================

# A clock net whose loads see more than the slew target gets a repeater at
# its driver for all its loads
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $::env(SLEW_TARGET)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] eq "CLOCK" || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]]} {
    dict set clock_nets [get_full_name $net] $net
  }
}
set repeater_count 0
dict for {net_name net} $clock_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    note "Clock slew: $net_name has no single cell driver, left as it is"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set name clk_slew_repeater_$repeater_count
  insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_REPEATER) \
    -location [centre [sta::sta_to_db_pin $driver]] -buffer_name $name -net_name $name
  set new [new_stage [sta::sta_to_db_pin [lindex $loads 0]]]
  estimate [list $net [get_nets -of_objects [lindex $loads 0]]]
  note "Clock slew: [llength $loads] loads of $net_name behind [$new getName]"
  incr repeater_count
}
summary "After clock slew"

# ==========================================================================
# Signal slew
# ==========================================================================

# Loads more than 10 um from the driver of a net over the target move
# behind a buffer beside the driver
proc split_far_loads {label} {
  set far_master BUFx6f_ASAP7_75t_L
  set far_nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [corner_slew $pin slow] <= $::env(SLEW_TARGET)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK" || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]]} {
      continue
    }
    dict set far_nets [get_full_name $net] $net
  }
  dict for {net_name net} $far_nets {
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
    set name ${label}_[incr ::split_count]
    insert_buffer -load_pins $far -buffer_cell $far_master -location $driver_place \
      -buffer_name $name -net_name $name
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects [lindex $far 0]]
    note "Slew: [llength $far] loads of $net_name behind a buffer at its driver"
  }
}
set split_count 0
repair_design
sta::delays_invalid
split_far_loads slew_split_round2
summary "After slew repair"

# ==========================================================================
# Setup and hold
# ==========================================================================

test_inputs func
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -max_passes 4 -verbose
summary "After setup repair"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {cap slew}
if {[info exists ::env(ECO_STOP_AFTER_SETUP)] && $::env(ECO_STOP_AFTER_SETUP)} {
  close $report
  exit 0
}

# Nets on paths within the guard of the setup limit are kept out of the
# hold repair, which then puts its delay on the short branches only
test_inputs func
set guarded {}
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set slack [get_property $driver slack_max]
  if {[string is double -strict $slack] && $slack < $::env(SETUP_GUARD)} {
    lappend guarded $net
  }
}
test_inputs free
if {[llength $guarded]} {
  set_dont_touch $guarded
}
note "Nets kept out of the hold repair: [llength $guarded]"

foreach cell $::env(HOLD_CELLS) {
  unset_dont_use $cell
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
foreach cell $::env(HOLD_CELLS) {
  set_dont_use $cell
}
if {[llength $guarded]} {
  unset_dont_touch $guarded
}
summary "After hold repair"
split_far_loads slew_split_hold
summary "After last slew repair"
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

# Each net whose pins changed or moved is made again while the incremental
# route runs, so that it gets a guide even when all its pins lie in one
# global-routing cell. Marked in place, such nets got none on the first
# round and were left open.
set after [net_signatures]
set changed_nets {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set fresh [odb::dbNet_create $block "${name}_remade"]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} {
    $fresh setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}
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
