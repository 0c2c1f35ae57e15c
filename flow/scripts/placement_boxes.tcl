# ==========================================================================
# placement_boxes.tcl   Instance boxes of a database for its picture
# ==========================================================================

# Run as: DATABASE=... BOXES=... openroad -no_init -no_splash -exit placement_boxes.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Die first, then one line an instance: group and box in um
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "CORE_SPACER" $class] || [string match "CORE_WELLTAP" $class] || [string match "ENDCAP*" $class]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_lane[0-9])[/.]} $name -> lane]} {
    set group $lane
  } elseif {[regexp {^g_context\[([0-9])\]} $name -> context]} {
    set group "context$context"
  } elseif {[regexp {^(u_[a-z_]+)[/.]} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
