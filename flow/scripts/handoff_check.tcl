# ==========================================================================
# handoff_check.tcl   Read the hand-off views back, one step
# ==========================================================================

foreach name {CHECK_STEP LEVEL REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_check: $name is not set"
    exit 2
  }
}
set level $::env(LEVEL)
set report [open $::env(REPORT) w]

# Each step prints a marker before the view it reads, so that the driver
# can tell the view's own warnings from those of the kit's libraries
proc step {name body} {
  puts "HANDOFF-STEP $name"
  flush stdout
  if {[catch {uplevel 1 $body} result]} {
    puts "HANDOFF-FAIL $name: $result"
    puts $::report "FAIL $name: $result"
    close $::report
    exit 1
  }
  puts $::report "ok   $name"
  foreach line [split $result "\n"] {
    puts $::report "     $line"
  }
}

# ==========================================================================
# Abstract and timing models
# ==========================================================================

if {$::env(CHECK_STEP) eq "views"} {
  read_lef $::env(TECH_LEF)

  step lef {
    read_lef $::env(LEF)
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      error "no macro $level in $::env(LEF)"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set size [format "%.3f %.3f" [expr {[$master getWidth] / double($dbu)}] \
                                 [expr {[$master getHeight] / double($dbu)}]]
    if {$size ne $::env(DIE_SIZE)} {
      error "macro is $size um, the die $::env(DIE_SIZE) um"
    }
    set lef_pins {}
    set supply_layers {}
    set supply_names {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        foreach mpin [$term getMPins] {
          foreach box [$mpin getGeometry] {
            dict set supply_layers "[$term getName] [[$box getTechLayer] getName]" 1
            dict set supply_names [$term getName] 1
          }
        }
        continue
      }
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
    set obstructed {}
    foreach box [$master getObstructions] {
      dict set obstructed [[$box getTechLayer] getName] 1
    }
    join [list "macro $level $size um, [dict size $lef_pins] signal pins" \
               "supply pins [lsort [dict keys $supply_layers]]" \
               "obstructions [lsort -dictionary [dict keys $obstructed]]"] "\n"
  }

  foreach library $::env(LIBERTY) {
    step "liberty [file tail $library]" {
      read_liberty $library
      set cells [get_lib_cells -quiet [file rootname [file tail $library]]/$level]
      if {![llength $cells]} {
        error "no cell $level in library [file rootname [file tail $library]]"
      }

      # Bus ports come with their bits, and the supply pins are compared
      # with the LEF's by name only
      set lib_pins {}
      foreach pin [get_lib_pins -of_objects $cells] {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
      }
      foreach name [dict keys $lib_pins] {
        if {[llength [dict keys $lib_pins "$name\\\[*"]] || [dict exists $supply_names $name]} {
          dict unset lib_pins $name
        }
      }
      set missing {}
      dict for {pin direction} $lef_pins {
        if {![dict exists $lib_pins $pin]} {
          lappend missing $pin
        } elseif {[dict get $lib_pins $pin] ne $direction} {
          lappend missing "$pin ($direction in the LEF, [dict get $lib_pins $pin] in the Liberty)"
        }
      }
      foreach pin [dict keys $lib_pins] {
        if {![dict exists $lef_pins $pin]} {
          lappend missing "$pin (Liberty only)"
        }
      }
      if {[llength $missing]} {
        error "[llength $missing] pins differ from the LEF, first [lrange $missing 0 4]"
      }
      format "%d signal pins as in the LEF" [dict size $lib_pins]
    }
  }
}

# ==========================================================================
# Netlist, parasitics and constraints
# ==========================================================================

if {$::env(CHECK_STEP) eq "timing"} {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }

  step netlist {
    read_verilog $::env(NETLIST)
    link_design $level
    set unlinked 0
    foreach cell [get_cells *] {
      if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        incr unlinked
      }
    }
    if {$unlinked} {
      error "$unlinked instances have no Liberty cell"
    }
    format "%d instances, %d ports" [llength [get_cells *]] [llength [get_ports *]]
  }

  step spef {
    read_spef $::env(SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "no annotation summary: [string range $annotation 0 200]"
    }

    # The clock tree's dummy loads drive no net, so they have no parasitics
    set dangling 0
    set bare {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr dangling
      } else {
        lappend bare $name
      }
    }
    if {[llength $bare] || $partial || $dangling != $unannotated} {
      error "[llength $bare] drivers with loads unannotated (first [lrange $bare 0 2]), $partial partially annotated"
    }
    set note "every driver with a load annotated, $dangling without a load"
  }

  step sdc {
    read_sdc $::env(SDC)
    foreach clock {clk ring_clk} {
      if {[get_clocks -quiet $clock] eq ""} {
        error "no clock $clock"
      }
    }
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]

    # A flop is clocked in this mode when one of its data pins has a setup
    # check. The kit's clock gates pass no rising edge under a constant SE,
    # and the flops behind them then have none. The SRAMs are left out,
    # since test mode holds their enables.
    set registers {}
    set clocked {}
    foreach pin [all_registers -data_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        continue
      }
      set register [get_full_name $cell]
      dict set registers $register 1
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict set clocked $register 1
      }
    }
    set unclocked {}
    foreach register [dict keys $registers] {
      if {![dict exists $clocked $register]} {
        lappend unclocked $register
      }
    }
    if {![dict size $registers]} {
      error "no flops found"
    }
    if {[llength $unclocked]} {
      error "[llength $unclocked] of [dict size $registers] flops have no setup check (first [lrange $unclocked 0 2])"
    }
    format "%s, worst setup %.1f ps, worst hold %.1f ps, %d flops clocked" \
      [file tail $::env(SDC)] $setup $hold [dict size $registers]
  }
}

close $report
