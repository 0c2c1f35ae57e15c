# ==========================================================================
# global_place_top.tcl   Scan enable tree, chains and setup repair
# ==========================================================================

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} [lindex $::env(TECH_MIN_BUFFER) 0]] 0]

# Loads of a net gathered into square bins, each bin behind one buffer at
# the centre of its loads
proc gather_loads {net master prefix bin_microns} {
  set block [ord::get_db_block]
  set bin [expr {round($bin_microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set bins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $iterm $x $y]
  }
  set index 0
  dict for {key loads} $bins {
    set count [llength $loads]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / double($count))}]
    set bin_net [odb::dbNet_create $block ${prefix}_$index]
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $bin_net
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $bin_net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# ==========================================================================
# Scan enable tree
# ==========================================================================

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
$scan_enable setDoNotTouch 0
unset_case_analysis [get_ports scan_en]

# The lanes take scan_en at their south edge and have trees of their own.
# Binned with the flops, each lane pin would count at the lane's centre,
# where no buffer can stand, so the lanes get a net of their own.
set lane_scan_enable [odb::dbNet_create $block scan_enable_lanes]
foreach iterm [$scan_enable getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $lane_scan_enable
  }
}

# Leaves serve 12 um, branches 48 um and trunks 144 um
set leaves   [gather_loads $scan_enable [[ord::get_db] findMaster BUFx4$buffer_suffix]  scan_enable_leaf   12]
set branches [gather_loads $scan_enable [[ord::get_db] findMaster BUFx8$buffer_suffix]  scan_enable_branch 48]
set trunks   [gather_loads $scan_enable [[ord::get_db] findMaster BUFx12$buffer_suffix] scan_enable_trunk  144]

set lane_master [[ord::get_db] findMaster BUFx4$buffer_suffix]
set lane_buffer [odb::dbInst_create $block $lane_master scan_enable_lanes_buffer]
[$lane_buffer findITerm A] connect $scan_enable
[$lane_buffer findITerm Y] connect $lane_scan_enable
set port_box [[lindex [$scan_enable_port getBPins] 0] getBBox]
$lane_buffer setLocation [$port_box xMin] [[$block getCoreArea] yMin]
$lane_buffer setPlacementStatus PLACED

utl::info FLW 991 "scan_en tree of $trunks trunks, $branches branches and $leaves leaves, lanes on their own net."

# ==========================================================================
# Scan chains
# ==========================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Trunk nets and the lanes' net span the top and are buffered here
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# ==========================================================================
# Setup repair
# ==========================================================================

# The issue, arbiter and operation mux path is long in logic and fans out
# to the whole operation register, so it is sized and rebuffered here, to
# the placement stage's margin
repair_timing -setup -setup_margin $::env(MARGIN_SETUP_PLACE)
estimate_parasitics -placement

set timing_stage 3_3_place_gp
source [file join [file dirname [info script]] timing_top.tcl]
