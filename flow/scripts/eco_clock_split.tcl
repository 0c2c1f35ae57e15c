# ==========================================================================
# eco_clock_split.tcl   Clock sinks split off their leaf nets
# ==========================================================================

# Sourced by the lane ECO rounds; the caller has a proc note and the
# globals block and dbu.

# clock_split_derive pin_names prefix
#   The sinks are grouped by their leaf net. Behind a leaf buffer, each
#   group's split is a clone of that buffer fed from its input net, so that
#   the sinks keep the tree's depth; behind any other driver (a clock gate
#   or an inverter) it is a BUFx4 fed from the leaf net itself. Returns
#   {name master driver_net pin_names} for each group. The trailing letter
#   of a name keeps it from being the prefix of another's.
proc clock_split_derive {pin_names prefix} {
  set groups {}
  foreach pin_name $pin_names {
    dict lappend groups [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] $pin_name
  }
  set splits {}
  set index 0
  dict for {leaf members} $groups {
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
    lappend splits [list ${prefix}_${index}_x $master_name $driver_name $members]
    incr index
  }
  return $splits
}

# clock_split_apply name master driver_name pin_names
#   Moves the sinks behind a new buffer at their centre, driven from the
#   named net. Sinks of another leaf join the first sink's net before the
#   split. The resizer's insert_buffer is used because a net estimate
#   called ahead of any resizer command crashed (EstimateParasitics).
#   Returns the nets that the split touched.
proc clock_split_apply {name master_name driver_name pin_names} {
  upvar #0 block block dbu dbu
  set touched {}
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
    error "clock_split_apply: $driver_name not found"
  }
  if {[$input getNet] ne $driver} {
    lappend touched [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]
    $input disconnect
    $input connect $driver
  }
  lappend touched [get_nets $driver_name] [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  note "Clock split: $count sinks behind [get_full_name $buffer] ($master_name) on [$driver getName]"
  return $touched
}

# clock_split_over target prefix
#   Register clock pins (SRAMs aside) over target ps at the typical corner
#   are split off their leaf nets, and the nets that the splits touch are
#   estimated. Returns the number of pins.
proc clock_split_over {target prefix} {
  set scene [list [sta::find_scene typical]]
  set over {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    if {$vertex eq ""} {
      continue
    }
    set slew [expr {max([$vertex slew_scenes_string rise $scene max 0 3], [$vertex slew_scenes_string fall $scene max 0 3])}]
    if {$slew > $target} {
      lappend over [get_full_name $pin]
    }
  }
  set touched {}
  foreach split [clock_split_derive $over $prefix] {
    lappend touched {*}[clock_split_apply {*}$split]
  }
  foreach net [lsort -unique $touched] {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  return [llength $over]
}
