# ==========================================================================
# eco_top_reroute.tcl   Nets under router markers routed again
# ==========================================================================

foreach name {ECO_DB ECO_OUT ECO_LOG MARKERS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              ROUTE_THREADS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_top_reroute: $name is not set"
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

# ==========================================================================
# Nets under the markers
# ==========================================================================

# Every signal net named as a source of a marker in the route's report
# loses its wires; supply nets keep theirs
set channel [open $::env(MARKERS)]
set text [read $channel]
close $channel
set names {}
foreach {- list} [regexp -all -inline {srcs:([^\n]*)} $text] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $list] {
    dict set names [string map {\\ {}} $name] 1
  }
}
if {![dict size $names]} {
  error "eco_top_reroute: no marker sources in $::env(MARKERS)"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental
set cleared 0
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
note "Nets under router markers cleared: $cleared of [dict size $names] named"
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)

# Untouched clock trunks are routed under the LEF's spacing, as in the
# rounds, and get their rule back after
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $names [$net getName]]} {
    dict set lifted [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}

detailed_route -output_drc [file rootname $::env(REPORT)]_drc.rpt -verbose 1
dict for {name rule} $lifted {
  [$block findNet $name] setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set open_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open_count
    note "Open: [$net getName]"
  }
}
note "Nets without wires after the route: $open_count"
close $report
if {$open_count} {
  error "eco_top_reroute: $open_count nets have no wires"
}
write_db $::env(ECO_OUT)
