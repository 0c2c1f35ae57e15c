# ==========================================================================
# tapcell_lane.tcl   Row cutting, stock taps and taps in short rows
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_distance $::env(TECH_TAP_DISTANCE)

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
# Taps in short rows
# ==========================================================================

# tapcell skips row pieces under 14 um, which the macros leave beside
# them. Every point of a row must lie within the tap distance of a tap in
# its own row or in a row that shares a well with it, so a tap is added at
# the first point of a row that is out of reach.
set taps_by_row {}
set rows [$block getRows]
foreach row $rows {
  dict set taps_by_row [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set reach [expr {round($tap_distance * $dbu)}]
set site_width [[$tap_master getSite] getWidth]
set added 0

foreach row $rows {
  set box [$row getBBox]
  set bottom [$box yMin]

  # Only taps over this row piece count, since a macro cuts the wells
  set nearby {}
  foreach neighbour [list [expr {$bottom - $row_height}] $bottom [expr {$bottom + $row_height}]] {
    if {![dict exists $taps_by_row $neighbour]} {
      continue
    }
    foreach tap [dict get $taps_by_row $neighbour] {
      if {$tap >= [$box xMin] && $tap <= [$box xMax]} {
        lappend nearby $tap
      }
    }
  }

  # Walk the row and put a tap on the first point out of reach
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
    set x [expr {min($position, [$box xMax] - [$tap_master getWidth])}]
    set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    set center [expr {$x + [$tap_master getWidth] / 2}]
    lappend nearby $center
    dict lappend taps_by_row $bottom $center
    incr added
  }
}

utl::info FLW 920 "Added $added taps where the stock step left rows out of reach."
