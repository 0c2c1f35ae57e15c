# ==========================================================================
# eco_top_markers.tcl   Nets that a top ECO route left with markers
# ==========================================================================

# A detailed route that restarts after a pin without access point
# (DRT-1231) starts from far more markers than a first route and can stall
# on them. The nets that the route's report names, and any net left
# without wires, are made again in a session of their own and routed by a
# first detailed route. The step fails if any net is still without wires
# at its end.

foreach name {ECO_DB ECO_OUT ECO_LOG FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              ROUTE_THREADS REPORT ECO_MARKERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_markers: $name is not set"
    exit 2
  }
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set report [open $::env(REPORT) w]
proc note {text} {
  upvar #0 report report
  puts $report $text
  flush $report
  puts $text
}

# Signal nets with two pins or more and no wire
proc open_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found $net
    }
  }
  return $found
}

source [file join [file dirname [info script]] eco_top_round7_procs.tcl]
set opens [open_nets]
note "Nets without wires: [llength $opens]"
set marked [marker_nets $::env(ECO_MARKERS)]
note "Signal nets with router markers: [llength $marked]"
foreach name $marked {
  set net [$block findNet $name]
  if {[lsearch -exact $opens $net] < 0} {
    lappend opens $net
  }
}
if {![llength $opens]} {
  close $report
  write_db $::env(ECO_OUT)
  exit 0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

set remade {}
foreach net $opens {
  set name [$net getName]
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
  dict set remade $name 1
}
note "Nets made again: [dict size $remade]"

global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)

# Untouched clock trunks are routed under the LEF's spacing, as in the ECO,
# and get their rule back after
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $remade [$net getName]]} {
    dict set lifted [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

set attempt 0
while {[catch {detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -verbose 1} message]} {
  incr attempt
  set channel [open $::env(ECO_LOG)]
  set log [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt > 4 || ![llength $pins]} {
    error "eco_top_markers: detailed route failed: $message"
  }
  set pin_name [lindex $pins end]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_top_markers: detailed route failed at $pin_name, which has no net"
  }
  global_route -start_incremental
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
  global_route -end_incremental
  note "Detailed route stopped at $pin_name without access point: its net is rerouted (attempt $attempt)"
}

dict for {name rule} $lifted {
  [$block findNet $name] setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set left [open_nets]
note "Nets without wires after the route: [llength $left]"
set channel [open [file rootname $::env(REPORT)]_drc.rpt]
note "Router markers after the route: [regexp -all {violation type} [read $channel]]"
close $channel
close $report
if {[llength $left]} {
  error "eco_top_markers: [llength $left] nets still have no wires, first [[lindex $left 0] getName]"
}
write_db $::env(ECO_OUT)
