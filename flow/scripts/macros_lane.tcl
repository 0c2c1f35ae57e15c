# ==========================================================================
# macros_lane.tcl   Staging SRAMs at mid height, one a slice
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macro corners sit on 0.432 um in x (sites, M3 and M5 tracks) and on
# 2.16 um in y, which puts rows and the M4 pins on their tracks
set grid_x 0.432
set grid_y 2.16

# One macro a context, in context order from west to east
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend named [list [$inst getName] $inst]
  }
}
set macros [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
if {[llength $macros] != 3} {
  utl::error FLW 910 "The lane needs three staging macros, found [llength $macros]."
}

# ==========================================================================
# Placement
# ==========================================================================

# The core is cut into three vertical slices, one a context. Each macro
# stands at the east side of its slice, long side upright, with its pin edge
# facing west into its context's logic. The lane routes horizontally on M2
# and M4 only, which the macros block, so they stand at mid height: a net
# that crosses a macro's span detours above or below it by at most half its
# height, through bands of full-width rows.
set slice [expr {($core_right - $core_left) / [llength $macros]}]
set index 0
foreach inst $macros {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {floor(($core_left + ($index + 1) * $slice - $width) / $grid_x) * $grid_x}]
  set y [expr {floor((($core_bottom + $core_top) / 2.0 - $height / 2.0) / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}

# ==========================================================================
# Check
# ==========================================================================

# Rows beside a macro, less the halo that tapcell cuts, are at least 14 um
# wide or none at all
set halo $::env(MACRO_ROWS_HALO_X)
set edges [list [list $core_left 0]]
foreach inst $macros {
  set box [$inst getBBox]
  lappend edges [list [expr {double([$box xMin]) / $dbu}] $halo] [list [expr {double([$box xMax]) / $dbu}] $halo]
}
lappend edges [list $core_right 0]
foreach {west east} $edges {
  lassign $west west_x west_halo
  lassign $east east_x east_halo
  set rows [expr {$east_x - $east_halo - $west_x - $west_halo}]
  if {$rows > 0 && $rows < 14.0} {
    utl::error FLW 911 "Rows of [format %.2f $rows] um between x = [format %.2f $west_x] and [format %.2f $east_x] um, under 14."
  }
}
