# ==========================================================================
# rc_correlation.tcl   Global-route net capacitance against extraction
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name       rc_correlation
set tolerance  10.0
set minimum    90.0
set min_length 20.0

require_env $name {LIBERTY GRT_DATABASE FINAL_DATABASE SPEF LAYER_RC REPORT}
require_files $name [list $::env(GRT_DATABASE) $::env(SPEF) $::env(LAYER_RC)]

# ==========================================================================
# Routed lengths
# ==========================================================================

set final_block [open_database $name $::env(FINAL_DATABASE)]

# Decoder opcodes: PATH 0, JUNCTION 1, SHORT 2, VWIRE 3, POINT 4,
# POINT_EXT 5, END_DECODE 12. A new path or branch restarts the walk.
proc routed_length {decoder wire} {
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {0 1 2 3}} {
      set previous {}
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return $length
}

set decoder [odb::dbWireDecoder]
set lengths {}
foreach net [$final_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [microns $final_block [routed_length $decoder $wire]]
  if {$length > $min_length} {
    dict set lengths [$net getName] $length
  }
}
if {![dict size $lengths]} {
  give_up $name "no routed net over $min_length um in $::env(FINAL_DATABASE)"
}

# ==========================================================================
# Extraction
# ==========================================================================

# The SPEF is read before the estimate, so that a net it leaves out has no
# extracted value at all rather than the estimate's
read_libraries $name $::env(LIBERTY)
if {[catch {read_db $::env(GRT_DATABASE)} message]} {
  give_up $name "cannot read $::env(GRT_DATABASE): $message"
}

utl::redirectStringBegin
set spef_error [catch {read_spef $::env(SPEF)} message]
set spef_log [utl::redirectStringEnd]
if {$spef_error} {
  give_up $name "cannot read $::env(SPEF): $message"
}
set spef_warnings [regexp -all -line {^\[?WARNING} $spef_log]

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set nets [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $pin_name] ne ""} {
    # A port's net carries the port's name
    set nets [get_nets -quiet $pin_name]
  } else {
    continue
  }
  foreach net $nets {
    if {$net ne "NULL"} {
      dict set unannotated [get_full_name $net] 1
    }
  }
}

set scene [sta::cmd_scene]
set extracted {}
dict for {net_name length} $lengths {
  set net [get_nets -quiet $net_name]
  if {[llength $net] == 1 && ![dict exists $unannotated $net_name]} {
    dict set extracted $net_name [$net wire_capacitance $scene max]
  }
}

# ==========================================================================
# Global-route estimate
# ==========================================================================

# The guides are kept in the database, so the estimate needs no new route
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  give_up $name "$::env(GRT_DATABASE) holds no route guides"
}
source $::env(LAYER_RC)
if {[catch {estimate_parasitics -global_routing} message]} {
  give_up $name "global-route estimate failed: $message"
}

set rows {}
set missing 0
set within 0
set unchanged 0
dict for {net_name length} $lengths {
  if {![dict exists $extracted $net_name]} {
    incr missing
    continue
  }
  set global [[get_nets $net_name] wire_capacitance $scene max]
  set spef_value [dict get $extracted $net_name]
  if {$spef_value <= 0 || $global <= 0} {
    incr missing
    continue
  }
  if {$global == $spef_value} {
    incr unchanged
  }
  set error [expr {100.0 * ($global - $spef_value) / $spef_value}]
  if {abs($error) <= $tolerance} {
    incr within
  }
  lappend rows [list $net_name $length [expr {1e15 * $global}] [expr {1e15 * $spef_value}] $error]
}

# The estimate must replace the extracted values. Equal values on many nets
# would mean that the same parasitics were read twice.
if {$unchanged > 0.01 * [llength $rows]} {
  give_up $name "$unchanged of [llength $rows] nets read the same capacitance after the estimate"
}

# A net without a capacitance on either side counts as outside the tolerance
set compared [llength $rows]
if {!$compared} {
  give_up $name "no net has a capacitance on both sides"
}
set share [expr {100.0 * $within / [dict size $lengths]}]

set errors [lmap row $rows {lindex $row 4}]
set sorted [lsort -real $errors]
set median [lindex $sorted [expr {$compared / 2}]]
set mean [expr {[tcl::mathop::+ {*}$errors] / $compared}]

# ==========================================================================
# Report
# ==========================================================================

report "Global     $::env(GRT_DATABASE), estimate_parasitics -global_routing"
report "           with the project layer RC"
report "Extracted  $::env(SPEF) ($spef_warnings warnings)"
report "Lengths    $::env(FINAL_DATABASE)"
report "Corner     the flow's extraction corner (OpenRCX, model 0 of the"
report "           platform rules). Liberty pin capacitance is left out on"
report "           both sides, so wire capacitance (ground and coupling) is"
report "           compared net by net."
report [format "Rule       %.0f%% of nets over %.0f um within %.0f%% of extraction" $minimum $min_length $tolerance]
report ""
report [format "%-34s %8d" "Routed nets over $min_length um" [dict size $lengths]]
report [format "%-34s %8d" "Unannotated in the SPEF" [dict size $unannotated]]
report [format "%-34s %8d" "Without capacitance, counted out" $missing]
report [format "%-34s %8d" "Compared" $compared]
report [format "%-34s %8d" "Within $tolerance%" $within]
report [format "%-34s %7.2f%%" "Mean error" $mean]
report [format "%-34s %7.2f%%" "Median error" $median]
report [format "%-34s %7.2f%%" "Share within tolerance" $share]
report ""
report "Worst ten nets"
report [format "%-48s %9s %9s %9s %8s" Net "Length um" "GRT fF" "RCX fF" Error]
set worst [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4]) ? 1 : 0}
}}} $rows]
foreach row [lrange $worst 0 9] {
  lassign $row net_name length global extracted error
  report [format "%-48s %9.1f %9.2f %9.2f %7.1f%%" $net_name $length $global $extracted $error]
}

finish $name [expr {$share >= $minimum}] [format "%.2f%%" $share]
