# ==========================================================================
# handoff_layout.tcl   Hand-off netlist, abstract, pins and SPEF
# ==========================================================================

foreach name {LEVEL FINAL_DB OUT_DIR PIN_REPORT EXTRACTION_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_layout: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {[$block getName] ne $level} {
  puts stderr "handoff_layout: $::env(FINAL_DB) holds [$block getName], not $level"
  exit 1
}

# ==========================================================================
# Netlist
# ==========================================================================

# Taps, fill and decaps have no signal pin and no timing view, so they are
# left out, as in the flow's own final netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out_dir $level.v]

# ==========================================================================
# Abstract
# ==========================================================================

if {[info exists ::env(LEF_OUT)] && $::env(LEF_OUT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}

# ==========================================================================
# Pins by edge and layer
# ==========================================================================

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set signal_pins {}
set supply_pins {}
foreach term [$block getBTerms] {
  set net_type [[$term getNet] getSigType]
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$net_type in {POWER GROUND}} {
        dict incr supply_pins "[$term getName] $layer"
        continue
      }

      # Nearest die edge to the pin's centre
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign $die_box left bottom right top
      set distances [list \
        west  [expr {$x - $left}] \
        east  [expr {$right - $x}] \
        south [expr {$y - $bottom}] \
        north [expr {$top - $y}]]
      set edge ""
      set nearest ""
      foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
          set edge $side
          set nearest $distance
        }
      }
      dict lappend signal_pins "$edge $layer" [$term getName]
    }
  }
}

set report [open $::env(PIN_REPORT) w]
puts $report "Database  $::env(FINAL_DB)"
puts $report "Die       [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] um"
puts $report ""
puts $report [format "%-8s %-6s %7s %10s %10s" Edge Layer Pins "From (um)" "To (um)"]
set total 0
foreach edge {west east north south} {
  foreach key [lsort [dict keys $signal_pins "$edge *"]] {
    set names [lsort -unique [dict get $signal_pins $key]]
    set positions {}
    foreach name $names {
      set bpin [lindex [[$block findBTerm $name] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      if {$edge in {west east}} {
        lappend positions [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lappend positions [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set positions [lsort -integer $positions]
    puts $report [format "%-8s %-6s %7d %10s %10s" {*}$key [llength $names] \
      [microns [lindex $positions 0]] [microns [lindex $positions end]]]
    incr total [llength $names]
  }
}
puts $report [format "%-15s %7d" "Signal pins" $total]
puts $report ""
puts $report [format "%-8s %-6s %7s" Supply Layer Shapes]
foreach key [lsort [dict keys $supply_pins]] {
  puts $report [format "%-8s %-6s %7d" {*}$key [dict get $supply_pins $key]]
}
close $report

# ==========================================================================
# Extraction
# ==========================================================================

# Via resistances and rules as in the sign-off extraction. The kit has one
# RC corner, so one SPEF serves SS, TT and FF.
set cut_resistance {
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6   8.2
  V7   8.2
  V8   6.3
  V9   6.3
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [file join $out_dir $level.spef]

utl::info FLW 850 "Hand-off netlist, pins and SPEF of $level written to $out_dir."
