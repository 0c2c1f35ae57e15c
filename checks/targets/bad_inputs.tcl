# ==========================================================================
# bad_inputs.tcl   Broken database copies for the target self-test
# ==========================================================================

foreach variable {KIND DATABASE OUTPUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "bad_inputs: $variable is not set"
    exit 2
  }
}
set kind $::env(KIND)
if {$kind ni {utilization channel gating slvt}} {
  puts stderr "bad_inputs: unknown kind $kind"
  exit 2
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set changed 0

# ==========================================================================
# One more macro in the lane
# ==========================================================================

if {$kind eq "utilization"} {
  set master ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set master [$inst getMaster]
      break
    }
  }
  if {$master eq ""} {
    puts stderr "bad_inputs: no macro to copy"
    exit 2
  }
  set extra [odb::dbInst_create $block $master selftest_extra_macro]
  set core [$block getCoreArea]
  $extra setLocation [$core xMin] [$core yMin]
  $extra setPlacementStatus FIRM
  set changed 1
}

# ==========================================================================
# East lane column moved east to a 20 um channel
# ==========================================================================

if {$kind eq "channel"} {
  set west [$block findInst u_lane0]
  set east_lanes [list [$block findInst u_lane2] [$block findInst u_lane3]]
  if {$west eq "NULL" || "NULL" in $east_lanes} {
    puts stderr "bad_inputs: lanes not found"
    exit 2
  }
  set shift [expr {20 * $dbu - ([[[lindex $east_lanes 1] getBBox] xMin] - [[$west getBBox] xMax])}]
  foreach inst $east_lanes {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set origin [$inst getLocation]
    $inst setLocation [expr {[lindex $origin 0] + $shift}] [lindex $origin 1]
    $inst setPlacementStatus $status
    incr changed
  }
}

# ==========================================================================
# Every clock gate replaced by a buffer of the same name
# ==========================================================================

if {$kind eq "gating"} {
  set buffer [$db findMaster BUFx4_ASAP7_75t_R]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set inst_name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set replacement [odb::dbInst_create $block $buffer $inst_name]
    [$replacement findITerm A] connect $clock_net
    if {$gated_net ne "NULL"} {
      [$replacement findITerm Y] connect $gated_net
    }
    $replacement setOrient $orient
    $replacement setLocation {*}$location
    $replacement setPlacementStatus PLACED
    foreach iterm [$replacement getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      }
    }
    incr changed
  }
}

# ==========================================================================
# Every LVT and RVT cell swapped to its SLVT twin
# ==========================================================================

if {$kind eq "slvt"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![regexp {^(.*)_(L|R)$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr changed
    }
  }
}

if {!$changed} {
  puts stderr "bad_inputs: $kind changed nothing in $::env(DATABASE)"
  exit 2
}
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
puts "bad_inputs: $kind, $changed changes, written to $::env(OUTPUT)"
