# ==========================================================================
# placement_boxes.tcl   Instance boxes of a database for its picture
# ==========================================================================

# Run as: DATABASE=... BOXES=... openroad -no_init -no_splash -exit placement_boxes.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc write_box {out kind group box dbu} {
  puts $out [format "%-6s %-16s %10.3f %10.3f %10.3f %10.3f" $kind $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Source and die first, then one line an instance: kind, group and box in um
puts $out "source $::env(DATABASE)"
write_box $out die die [$block getDieArea] $dbu

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "CORE_SPACER" $class] || [string match "CORE_WELLTAP" $class] || [string match "ENDCAP*" $class]} {
    continue
  }
  set name [string map {"\\" ""} [$inst getName]]

  # Macros by instance
  if {[$master isBlock]} {
    if {[regexp {^u_lane([0-9])$} $name -> lane]} {
      set group "lane_$lane"
    } elseif {[regexp {g_(bucket|bloom)\[([0-9])\]} $name -> memory index]} {
      set group "${memory}_$index"
    } elseif {[regexp {^g_context\[([0-9])\].*u_staging} $name -> context]} {
      set group "staging_$context"
    } else {
      set group macro
    }
    write_box $out macro $group [$inst getBBox] $dbu
    continue
  }

  # Standard cells by unit
  if {[regexp {^u_lookup[/.]u_miss_table[/.]} $name]} {
    set group miss_table
  } elseif {[regexp {^u_lane([0-9])[/.]} $name -> lane]} {
    set group "lane_$lane"
  } elseif {[regexp {^g_lane_port\[[0-9]\]} $name]} {
    set group lane_ports
  } elseif {[regexp {^g_context\[([0-9])\]} $name -> context]} {
    set group "context_$context"
  } elseif {[regexp {^u_[a-z_]+_counter[/.]} $name]} {
    set group counters
  } elseif {[regexp {^u_([a-z_]+)[/.]} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }
  write_box $out cell $group [$inst getBBox] $dbu
}
close $out
