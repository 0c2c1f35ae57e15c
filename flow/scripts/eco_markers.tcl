# ==========================================================================
# eco_markers.tcl   Nets that an ECO route left with markers or without wires
# ==========================================================================

# A detailed route that restarts after a pin without access point
# (DRT-1231) starts from far more markers than a first route and can stall
# on them (249 markers at the top's seventh round, 654 at the lane's first
# on a rebuild). The nets that the route before named in its markers
# (ECO_MARKERS), and every net left without wires, are made again in a
# session of their own and routed by a first detailed route (eco_route).
# ECO_MARKERS may be missing only where the route before stopped on a pin
# without access point and wrote ECO_STOPPED. The last line of REPORT says
# whether the pass ended clean ("Result: clean"); the step fails if any net
# is still without wires after a route that ended.

foreach name {ECO_DB ECO_OUT ECO_LOG FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              ROUTE_THREADS REPORT ECO_MARKERS ECO_STOPPED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_markers: $name is not set"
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

source [file join [file dirname [info script]] eco_route.tcl]

set opens [open_nets]
note "Nets without wires: [llength $opens]"
if {[file exists $::env(ECO_MARKERS)]} {
  set marked [marker_nets $::env(ECO_MARKERS)]
} elseif {[file exists $::env(ECO_STOPPED)]} {
  set channel [open $::env(ECO_STOPPED)]
  note "No marker report: the route before stopped at [string trim [read $channel]]"
  close $channel
  set marked {}
} else {
  error "eco_markers: neither $::env(ECO_MARKERS) nor $::env(ECO_STOPPED) exists"
}
note "Signal nets with router markers: [llength $marked]"
foreach name $marked {
  set net [$block findNet $name]
  if {[lsearch -exact $opens $net] < 0} {
    lappend opens $net
  }
}
if {![llength $opens]} {
  note "Result: clean"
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

set ended [eco_route $remade]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set left [open_nets]
note "Nets without wires after the route: [llength $left]"
if {!$ended} {
  note "Result: stopped"
} else {
  set channel [open [file rootname $::env(REPORT)]_drc.rpt]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  note "Router markers after the route: $count"
  if {[llength $left]} {
    error "eco_markers: [llength $left] nets still have no wires, first [[lindex $left 0] getName]"
  }
  note [expr {$count ? "Result: markers $count" : "Result: clean"}]
}
close $report
write_db $::env(ECO_OUT)
