# ==========================================================================
# gated_flops.tcl   Share of flops clocked through a clock gate
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name    gated_flops
set minimum 92.0

require_env $name {DATABASE REPORT}
set block [open_database $name $::env(DATABASE)]

# ==========================================================================
# Cell classes
# ==========================================================================

# ASAP7 names: every sequential cell clocks on CLK, clock gates are ICG*,
# latches DHL* and DLL*. The tree holds buffers and inverters only.
set gate_pattern     {^ICG}
set latch_pattern    {^(DHL|DLL)}
set repeater_pattern {^(BUF|INV|CKINV|CKBUF|HB)}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks up the tree from a clock pin: gated, root (a port or no driver) or
# logic (any other cell in the way)
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return root
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::gate_pattern $master]} {
      return gated
    }
    if {![regexp $::repeater_pattern $master]} {
      return logic
    }
    set iterm [repeater_input $inst]
    if {$iterm eq "NULL"} {
      return logic
    }
  }
  return logic
}

# ==========================================================================
# Flops
# ==========================================================================

set counts [dict create gated 0 root 0 logic 0]
set masters {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp $gate_pattern $master_name]} {
    incr gates
    continue
  }
  if {[regexp $latch_pattern $master_name]} {
    continue
  }
  set pin [clock_pin $inst]
  if {$pin eq "NULL"} {
    continue
  }
  dict incr masters $master_name
  dict incr counts [clock_source $pin]
}

set flops [expr {[dict get $counts gated] + [dict get $counts root] + [dict get $counts logic]}]
if {!$flops} {
  give_up $name "no flops in $::env(DATABASE)"
}
set share [expr {100.0 * [dict get $counts gated] / $flops}]

report "Database   $::env(DATABASE)"
report "Rule       a flop is gated when its CLK pin is reached from an ICG output"
report "           through buffers and inverters only. Latches, clock gates and"
report "           macros are not counted."
report "Minimum    [format %.0f $minimum]% of flops gated"
report ""
report [format "%-28s %8s" "Flop master" Count]
foreach master_name [lsort [dict keys $masters]] {
  report [format "%-28s %8d" $master_name [dict get $masters $master_name]]
}
report ""
report [format "%-28s %8d" "Clock gates" $gates]
report [format "%-28s %8d" "Flops" $flops]
report [format "%-28s %8d" "Behind a gate" [dict get $counts gated]]
report [format "%-28s %8d" "On the ungated tree" [dict get $counts root]]
report [format "%-28s %8d" "Behind other logic" [dict get $counts logic]]
report [format "%-28s %7.2f%%" "Gated share" $share]

finish $name [expr {$share >= $minimum}] [format "%.2f%%" $share]
