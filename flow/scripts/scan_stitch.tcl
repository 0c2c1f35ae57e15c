# ==========================================================================
# scan_stitch.tcl   Scan chains, stitched by location
# ==========================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SCAN_CHAINS lists chain:clock pairs, and SCAN_SYNC_FIRST_STAGE names the
# first register of every two-stage synchronizer
set chain_clocks {}
foreach pair $::env(SCAN_CHAINS) {
  lassign [split $pair :] chain clock
  dict set chain_clocks $chain $clock
}
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)

set buffer_suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [lindex $::env(TECH_MIN_BUFFER) 0]] 0]
set port_buffer [$db findMaster BUFx2$buffer_suffix]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {master name input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The port a clock pin is fed from, through buffers, inverters and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop whose D follows a first stage, through buffers and inverters
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend loads $iterm
    }
    if {[llength $loads] != 1} {
      return "NULL"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
      return "NULL"
    }
    set net [$output getNet]
  }
  return "NULL"
}

# An output port's old driver (a tie cell, maybe behind a port buffer) goes
# once nothing else loads it
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# ==========================================================================
# Chain members
# ==========================================================================

# A synchronizer is one unit, first stage then second, so that no chain
# ends on a first stage and its QN feeds only its own second stage
set units_by_clock {}
set paired {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  if {[string match $sync_pattern [$inst getName]]} {
    set second [next_stage $inst]
    if {$second eq "NULL"} {
      utl::error FLW 940 "Synchronizer stage [$inst getName] drives no single second stage."
    }
    dict set paired [$second getName] 1
  }
}
foreach inst $flops {
  if {[dict exists $paired [$inst getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 941 "[$inst getName] has a clock that reaches no port."
  }
  set unit [list $inst]
  if {[string match $sync_pattern [$inst getName]]} {
    lappend unit [next_stage $inst]
  }
  lassign [center_of $inst] x y
  dict lappend units_by_clock $clock [list $x $y $unit]
}

# ==========================================================================
# Chain order
# ==========================================================================

# Chains of one clock share its flops in vertical strips of equal count,
# west to east. Each chain climbs the west half of its strip and comes down
# the east half, in bands 2.16 um high walked alternately in x, so it both
# starts and ends near the south edge where its ports are.
proc serpentine {units upward band} {
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {[lindex $unit 1] / $band}] $unit
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set sorted [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    set order [concat $order $sorted]
    set forward [expr {!$forward}]
  }
  return $order
}

set band [expr {round(2.16 * $dbu)}]
set chains {}
dict for {clock units} $units_by_clock {
  set members {}
  dict for {chain chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend members $chain
    }
  }
  if {![llength $members]} {
    utl::error FLW 942 "No scan chain is given for clock $clock."
  }
  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set strips [llength $members]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    set strip_units [lrange $units $first $last]
    set half [expr {[llength $strip_units] / 2}]
    set order [concat [serpentine [lrange $strip_units 0 [expr {$half - 1}]] 1 $band] \
                      [serpentine [lrange $strip_units $half end] 0 $band]]
    dict set chains [lindex [lsort -integer $members] $strip] $order
  }
}

# ==========================================================================
# Stitch
# ==========================================================================

set stitched 0
dict for {chain order} $chains {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    utl::error FLW 943 "Chain $chain has no scan_in or scan_out port."
  }

  # Head: scan_in through a port buffer
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $input_net
  }
  set head [lindex [lindex [lindex $order 0] 2] 0]
  lassign [center_of $head] x y
  set shift_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  add_buffer $port_buffer "scan_in_buffer_$chain" $input_net $shift_net $x $y

  # Body: each QN feeds the next SI, so every stage inverts
  foreach unit $order {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $shift_net
      set shift_net [[$flop findITerm QN] getNet]
      if {$shift_net eq "NULL"} {
        set shift_net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $shift_net
      }
      incr stitched
    }
  }

  # Tail: scan_out through a port buffer, its tie cell removed
  set old_net [$output_port getNet]
  if {$old_net ne "NULL"} {
    $output_port disconnect
    remove_dead_drivers $old_net
  }
  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $output_port connect $output_net
  set tail [lindex [lindex [lindex $order end] 2] end]
  lassign [center_of $tail] x y
  add_buffer $port_buffer "scan_out_buffer_$chain" $shift_net $output_net $x $y

  utl::info FLW 944 "Chain $chain ([dict get $chain_clocks $chain]) holds [llength [concat {*}[lmap unit $order {lindex $unit 2}]]] flops."
}

# ==========================================================================
# Check
# ==========================================================================

foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 945 "[$inst getName] was left out of every chain."
  }
}
if {$stitched != [llength $flops]} {
  utl::error FLW 946 "Stitched $stitched of [llength $flops] scan flops."
}
utl::info FLW 947 "Stitched $stitched flops into [dict size $chains] chains."
