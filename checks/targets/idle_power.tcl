# ==========================================================================
# idle_power.tcl   Idle over full-load standard-cell power, TT
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name          idle_power
set maximum       15.0
set full_activity 0.2

require_env $name {LIBERTY DATABASE SDC SPEF REPORT}
require_files $name [list $::env(DATABASE) $::env(SDC) $::env(SPEF)]

# ==========================================================================
# Design at TT
# ==========================================================================

read_libraries $name $::env(LIBERTY)
if {[catch {read_db $::env(DATABASE)} message]} {
  give_up $name "cannot read $::env(DATABASE): $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  give_up $name "cannot read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

utl::redirectStringBegin
set spef_error [catch {read_spef $::env(SPEF)} message]
set spef_log [utl::redirectStringEnd]
if {$spef_error} {
  give_up $name "cannot read $::env(SPEF): $message"
}
set spef_warnings [regexp -all -line {^\[?WARNING} $spef_log]

set scene [sta::cmd_scene]
set gates [get_cells -hierarchical -filter "ref_name=~ICG*"]
set enables {}
set gated_clocks {}
if {[llength $gates]} {
  set enables [get_pins -of_objects $gates -filter "lib_pin_name==ENA"]
  set gated_clocks [get_pins -of_objects $gates -filter "lib_pin_name==GCLK"]
}

# Groups of design_power: total, sequential, combinational, clock, macro,
# pad, each as internal, switching, leakage and total
proc standard_cell_power {scene} {
  set groups [sta::design_power $scene]
  if {[llength $groups] != 24} {
    return {}
  }
  set total [lindex $groups 3]
  set macro [lindex $groups 19]
  set pad   [lindex $groups 23]
  return [list [expr {$total - $macro - $pad}] [lrange $groups 4 15] $macro]
}

proc is_macro {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# ==========================================================================
# Full load
# ==========================================================================

set_power_activity -global -activity $full_activity -duty 0.5
if {[llength $enables]} {
  set_power_activity -pins $enables -activity 0 -duty 1
}
set full [standard_cell_power $scene]
if {![llength $full]} {
  give_up $name "report_power returned no groups"
}

# ==========================================================================
# Idle
# ==========================================================================

# OpenSTA keeps every clock pin toggling whatever the gate enable, and a
# case value on a gate output crashes its power code. The cells behind each
# closed gate are therefore taken off the idle total by hand, leaving their
# leakage, together with the switching of the gated net.
set_power_activity -global -activity 0 -duty 0
if {[llength $enables]} {
  set_power_activity -pins $enables -activity 0 -duty 0
}
set idle_clocked [standard_cell_power $scene]

set stopped {}
set pending $gated_clocks
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  # Dummy loads of the tree leave their outputs open
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set cell_name [get_full_name $cell]
    if {[dict exists $stopped $cell_name] || [is_macro $cell]} {
      continue
    }
    dict set stopped $cell_name $cell
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      lappend pending {*}[get_pins -of_objects $cell -filter "direction==output"]
    }
  }
}

set saved 0.0
foreach cell [dict values $stopped] {
  lassign [sta::instance_power $cell $scene] internal switching
  set saved [expr {$saved + $internal + $switching}]
}
foreach cell $gates {
  lassign [sta::instance_power $cell $scene] internal switching
  set saved [expr {$saved + $switching}]
}
set idle [expr {[lindex $idle_clocked 0] - $saved}]

# ==========================================================================
# Report
# ==========================================================================

set full_power [lindex $full 0]
if {$full_power <= 0} {
  give_up $name "full-load power is $full_power W"
}
set ratio [expr {100.0 * $idle / $full_power}]

report "Database   $::env(DATABASE)"
report "SPEF       $::env(SPEF) ($spef_warnings warnings)"
report "Corner     TT, propagated clocks, OpenSTA report_power"
report "Activity   an estimate, not a simulated workload:"
report [format "           full load  every non-clock net toggles in %.0f%% of cycles" [expr {100 * $full_activity}]]
report "                      (duty 0.5), every clock-gate enable held at 1"
report "           idle       every non-clock net static, every clock-gate"
report "                      enable held at 0, clocks running. Cells behind"
report "                      a gate keep only their leakage."
report "Scope      standard cells only, macros and pads excluded"
report [format "Maximum    %.0f%% of full load" $maximum]
report ""
report [format "%-34s %8d" "Clock gates" [llength $gates]]
report [format "%-34s %8d" "Cells behind a gate" [dict size $stopped]]
report ""
report "Power in mW"
report [format "%-34s %10s %10s" Group "Full load" Idle]
foreach {label index} {Sequential 3 Combinational 7 Clock 11} {
  report [format "%-34s %10.3f %10.3f" $label \
    [expr {1e3 * [lindex $full 1 $index]}] [expr {1e3 * [lindex $idle_clocked 1 $index]}]]
}
report [format "%-34s %10s %10.3f" "Behind closed gates" "" [expr {-1e3 * $saved}]]
report [format "%-34s %10.3f %10.3f" "Standard cells" [expr {1e3 * $full_power}] [expr {1e3 * $idle}]]
report [format "%-34s %10.3f %10.3f" "Macros, not counted" [expr {1e3 * [lindex $full 2]}] [expr {1e3 * [lindex $idle_clocked 2]}]]
report [format "%-34s %9.2f%%" "Idle over full load" $ratio]

finish $name [expr {$ratio <= $maximum}] [format "%.2f%%" $ratio]
