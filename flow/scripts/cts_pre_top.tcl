# ==========================================================================
# cts_pre_top.tcl   Lanes taken off the top's clock tree
# ==========================================================================

source [file join [file dirname [info script]] cts_pre.tcl]

# The builder put the four lanes on one macro tree with the top's clock
# gates and delayed every top register to the latest lane register of the
# views (max_clock_tree_path), 1,071 ps after the port at SS. The lanes
# leave the net here and get a trunk of their own once the tree is built
# (cts_top.tcl).
set lane_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "dedup_lane"} {
    continue
  }
  [$inst findITerm clk] disconnect
  incr lane_count
}
utl::info FLW 992 "Clock pins of $lane_count lanes taken off the tree."
