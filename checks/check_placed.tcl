# ==========================================================================
# check_placed.tcl   Placed database against constraints, macros and supplies
# ==========================================================================

foreach name {LIBERTY_TCL DATABASE SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check_placed: $name is not set"
    exit 2
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

# ==========================================================================
# Design
# ==========================================================================

source $::env(LIBERTY_TCL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Every warning while the SDC is read counts, "not found" above all
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC)} read_message]
set sdc_log [utl::redirectStringEnd]
if {$read_error} {
  fail "SDC: $read_message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "SDC: [string trim $line]"
  }
}

# ==========================================================================
# Unconstrained endpoints
# ==========================================================================

# Asynchronous inputs carry no input delay and their first stages no clocked
# check, so those bounded by a set_max_delay count as constrained
proc setup_items {flag} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set items {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend items $name
    }
  }
  return $items
}

proc bounded {direction object} {
  sta::redirect_string_begin
  catch {report_checks -path_delay max $direction $object -format end}
  return [string match "*group path delay*" [sta::redirect_string_end]]
}

# Only a short list is worth tracing one by one
set open_inputs {}
set inputs [setup_items -no_input_delay]
foreach port $inputs {
  if {[llength $inputs] > 50 || ![bounded -from [get_ports $port]]} {
    lappend open_inputs $port
  }
}
set open_endpoints {}
set endpoints [setup_items -unconstrained_endpoints]
foreach endpoint $endpoints {
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports -quiet $endpoint]
  }
  if {[llength $endpoints] > 50 || ![llength $object] || ![bounded -to $object]} {
    lappend open_endpoints $endpoint
  }
}
if {[llength $open_inputs]} {
  fail "[llength $open_inputs] inputs without input delay or bound, first [join [lrange $open_inputs 0 4] {, }]"
}
if {[llength $open_endpoints]} {
  fail "[llength $open_endpoints] unconstrained endpoints, first [join [lrange $open_endpoints 0 4] {, }]"
}

sta::redirect_string_begin
check_setup -verbose -no_clock -no_output_delay -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  set lines [split $setup_log "\n"]
  fail "check_setup: [lindex $lines 0] ([llength $lines] lines, first [join [lrange $lines 1 5] {, }])"
}

# ==========================================================================
# Macros
# ==========================================================================

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box getDY] < [$box getDX]} {
    fail "macro $name has its long side horizontal ([$inst getOrient])"
  }
  foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      fail "macro $name stands on row [$row getName]"
      break
    }
  }

  # Signal pins must sit on their layer's tracks for access
  set orient [$inst getOrient]
  set master_width [[$inst getMaster] getWidth]
  set master_height [[$inst getMaster] getHeight]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
      fail "macro $name has pins on [$layer getName], which has no tracks"
      break
    }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$orient in {MY R180}} {
      set x [expr {$master_width - $x}]
    }
    if {$orient in {MX R180}} {
      set y [expr {$master_height - $y}]
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {[$box yMin] + $y}]
      set tracks [$track_grid getGridY]
    } else {
      set center [expr {[$box xMin] + $x}]
      set tracks [$track_grid getGridX]
    }
    if {$center ni $tracks} {
      fail "macro $name pin [$mterm getName] is off the [$layer getName] tracks"
      break
    }
  }
}

# ==========================================================================
# Supplies
# ==========================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] further supply pins are unconnected"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![llength [$net getSWires]]} {
    fail "supply net $name has no grid"
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {!$pins} {
    fail "supply net $name has no block pin"
  }

  # Standard cells are not legal yet, so the grid is checked with its
  # macros only
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $name -floorplanning} grid_message]
  set grid_log [utl::redirectStringEnd]
  if {$grid_error} {
    fail "check_power_grid $name: $grid_message"
  }
  set grid_messages [lsearch -all -inline -regexp [split $grid_log "\n"] {WARNING|ERROR}]
  foreach line [lrange $grid_messages 0 2] {
    fail "check_power_grid $name: [string trim $line]"
  }
  if {[llength $grid_messages] > 3} {
    fail "check_power_grid $name: [expr {[llength $grid_messages] - 3}] further messages"
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

puts $report "Database   $::env(DATABASE)"
puts $report "SDC        $::env(SDC)"
puts $report "Macros     [llength $macros]"
puts $report "Failures   [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

foreach failure $failures {
  puts "check_placed: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_placed: PASS ([llength $macros] macros, constraints, supplies)"
exit 0
