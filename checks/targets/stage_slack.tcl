# ==========================================================================
# stage_slack.tcl   Setup slack of every endpoint at one stage
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name stage_slack

require_env $name {STAGE LIBERTY DATABASE SDC LAYER_RC REPORT}
set stage $::env(STAGE)
if {$stage ni {synth floorplan place cts grt final}} {
  give_up $name "unknown stage $stage"
}
require_files $name [list $::env(DATABASE) $::env(SDC) $::env(LAYER_RC)]

# ==========================================================================
# Design at the slow corner
# ==========================================================================

read_libraries $name $::env(LIBERTY)
if {[catch {read_db $::env(DATABASE)} message]} {
  give_up $name "cannot read $::env(DATABASE): $message"
}
source $::env(LAYER_RC)

# Each stage is timed as the flow times it there. Parasitics come first,
# since the SDC places the port budgets at the mean register arrival once
# the tree is built (::clock_tree_built), and measures it as it is read.
switch $stage {
  synth -
  floorplan {
    set clocks     ideal
    set parasitics "none"
  }
  place {
    set clocks     ideal
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  cts {
    set clocks     propagated
    set parasitics "placement estimate"
    estimate_parasitics -placement
  }
  grt {
    set clocks     propagated
    set parasitics "global-route estimate"
    if {[catch {estimate_parasitics -global_routing} message]} {
      give_up $name "global-route estimate failed: $message"
    }
  }
  final {
    require_env $name {SPEF}
    set clocks     propagated
    set parasitics "extracted, $::env(SPEF)"
    if {[catch {read_spef $::env(SPEF)} message]} {
      give_up $name "cannot read $::env(SPEF): $message"
    }
  }
}

if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC)} message]} {
  give_up $name "cannot read $::env(SDC): $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Endpoints
# ==========================================================================

# Unconstrained endpoints report an infinite slack and are dropped
set lines {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  lappend lines [format "%s\t%.2f" [get_full_name $pin] $slack]
}
if {![llength $lines]} {
  give_up $name "no constrained endpoint in $::env(DATABASE)"
}

file mkdir [file dirname $::env(REPORT)]
set channel [open $::env(REPORT) w]
puts $channel "# stage       $stage"
puts $channel "# database    $::env(DATABASE)"
puts $channel "# clocks      $clocks"
puts $channel "# parasitics  $parasitics"
puts $channel "# endpoints   [llength $lines], setup slack in ps"
puts $channel [join $lines "\n"]
close $channel
puts "$name: $stage, [llength $lines] endpoints written to $::env(REPORT)"
