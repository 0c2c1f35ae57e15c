# ==========================================================================
# eco_route.tcl   Detailed route of an ECO round
# ==========================================================================

# Sourced by the lane ECO rounds, the marker route and the top's seventh
# round. eco_route needs ROUTE_THREADS and REPORT; the caller has a proc
# note and the global block.
#
# eco_route changed
#   changed: dict of the nets routed again, whose rules stay on
#   The router stores the pin vias of a clock trunk without the trunk's
#   double-spacing rule, and an incremental route that reads them back
#   holds them to the rule (616 markers against the rails in the lane's
#   first ECO round, on shapes that the base route passed). Untouched nets
#   with a non-default rule are routed under the LEF's spacing, as sign-off
#   checks them, and get their rule back after. Markers go to
#   <REPORT root>_drc.rpt.
#   A pin without access point (DRT-1231) stops the route: its net loses
#   its wires, the pin is written to <REPORT root>_stopped.txt and the
#   database keeps the state before the route. A route restarted in the
#   same session started from 16,840 markers and stalled at 654 (lane
#   rebuild 01), so the restart is the marker route's, in a session of its
#   own. Any other failure is an error.
#   Returns 1 when the route ended, 0 when it stopped.

proc eco_route {changed} {
  upvar #0 block block
  set root [file rootname $::env(REPORT)]
  file delete -force ${root}_drc.rpt ${root}_stopped.txt
  set_thread_count $::env(ROUTE_THREADS)

  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && ![dict exists $changed [$net getName]]} {
      dict set lifted [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  note "Clock trunks routed under the LEF's spacing: [dict size $lifted]"

  set ended 1
  if {[catch {detailed_route -output_drc ${root}_drc.rpt -verbose 1} message]} {
    if {![regexp {Pin (\S+) does not have access point} $message - pin_name]} {
      set pin_name ""
      if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
        set channel [open $::env(ECO_LOG)]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {[llength $pins]} {
          set pin_name [lindex $pins end]
        }
      }
    }
    if {$pin_name eq ""} {
      error "eco_route: detailed route failed: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: detailed route stopped at $pin_name, which has no net"
    }
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
    set channel [open ${root}_stopped.txt w]
    puts $channel $pin_name
    close $channel
    note "Detailed route stopped at $pin_name without access point: its net loses its wires, the marker route routes it"
    set ended 0
  }

  dict for {name rule} $lifted {
    [$block findNet $name] setNonDefaultRule $rule
  }
  return $ended
}

# Signal nets named by a route's marker report
proc marker_nets {report_file} {
  upvar #0 block block
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker_nets: $name of $report_file is not in the design"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set names [$net getName] 1
  }
  return [dict keys $names]
}
