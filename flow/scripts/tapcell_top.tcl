# ==========================================================================
# tapcell_top.tcl   Row slivers removed, taps in every channel
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_distance $::env(TECH_TAP_DISTANCE)
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# Removes every part of every row that lies inside the box (in DBU)
proc cut_rows_in {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_bottom [$box yMin]
    odb::dbRow_destroy $row

    set left_sites [expr {($x_min - $row_left) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_left $row_bottom $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$row_left + (($x_max - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_right - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $right_start $row_bottom $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# ==========================================================================
# Row slivers beside macros
# ==========================================================================

# Rows above or below a macro that leave less than 14 um to the next macro
# or to the core edge are removed. Such a sliver has no room for a useful
# placement and cannot be tapped from its neighbours.
set core [$block getCoreArea]
set minimum_height [expr {round(14.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set removed 0
foreach inst $macros {
  set box [$inst getBBox]
  set below [$core yMin]
  set above [$core yMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$other_box yMax] <= [$box yMin]} {
      set below [expr {max($below, [$other_box yMax])}]
    }
    if {[$other_box yMin] >= [$box yMax]} {
      set above [expr {min($above, [$other_box yMin])}]
    }
  }
  set x_min [expr {[$box xMin] - $halo_x}]
  set x_max [expr {[$box xMax] + $halo_x}]
  if {[$box yMin] - $below < $minimum_height} {
    cut_rows_in $x_min $below $x_max [$box yMin]
    incr removed
  }
  if {$above - [$box yMax] < $minimum_height} {
    cut_rows_in $x_min [$box yMax] $x_max $above
    incr removed
  }
}
utl::info FLW 980 "Removed rows in $removed slivers beside macros."

# ==========================================================================
# Stock taps
# ==========================================================================

tapcell \
  -distance        $tap_distance \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y    $::env(MACRO_ROWS_HALO_Y)

# ==========================================================================
# Taps in the channels
# ==========================================================================

# tapcell may leave row pieces under 14 um without taps, and every channel
# and the port buffer band are made of such pieces. Each row is walked here
# and a tap is added wherever none lies within the tap distance, in its own
# row or in a row that shares a well with it, over the same piece.
set rows [$block getRows]
set taps_by_row {}
foreach row $rows {
  dict set taps_by_row [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set row_height [[[lindex $rows 0] getSite] getHeight]
set reach [expr {round($tap_distance * $dbu)}]
set site_width [[$tap_master getSite] getWidth]
set tap_width [$tap_master getWidth]
set added 0

foreach row $rows {
  set box [$row getBBox]
  set bottom [$box yMin]
  set nearby {}
  foreach level [list [expr {$bottom - $row_height}] $bottom [expr {$bottom + $row_height}]] {
    if {![dict exists $taps_by_row $level]} {
      continue
    }
    foreach tap [dict get $taps_by_row $level] {
      if {$tap >= [$box xMin] && $tap <= [$box xMax]} {
        lappend nearby $tap
      }
    }
  }

  set position [$box xMin]
  while {$position < [$box xMax]} {
    set covered_to -1
    foreach tap $nearby {
      if {abs($tap - $position) <= $reach} {
        set covered_to [expr {max($covered_to, $tap + $reach)}]
      }
    }
    if {$covered_to >= 0} {
      set position [expr {$covered_to + $site_width}]
      continue
    }
    set x [expr {min($position, [$box xMax] - $tap_width)}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    set center [expr {$x + $tap_width / 2}]
    lappend nearby $center
    dict lappend taps_by_row $bottom $center
    incr added
  }
}

utl::info FLW 981 "Added $added taps in rows that the stock step left out of reach."
