# ==========================================================================
# floorplan_lane.tcl   Placed lane against floorplan and scan rules
# ==========================================================================

foreach name {DATABASE SETTINGS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "floorplan_lane: $name is not set"
    exit 2
  }
}
foreach name {DATABASE SETTINGS} {
  if {![file exists $::env($name)]} {
    puts stderr "floorplan_lane: no file $::env($name) for $name"
    exit 2
  }
}

set failures {}
set notes {}
set overflow {}
proc fail {message {group ""}} {
  if {$group ne ""} {
    dict incr ::overflow $group
    if {[dict get $::overflow $group] > 10} {
      return
    }
  }
  lappend ::failures $message
}
proc note {message} {
  lappend ::notes $message
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
proc overlaps {box xmin ymin xmax ymax} {
  return [expr {[$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin}]
}

# Rules
set utilization_target   0.54
set utilization_range    {0.50 0.58}
set aspect_target        2.0
set aspect_tolerance     0.02
set row_minimum          14.0
set top_layer            M5
set supply_layer         M5
set clock_balance        0.01
set chain_clocks         {0 clk 1 clk 2 clk 3 ring_clk}
set edge_layers {
  west  {M4}
  east  {M4}
  south {M3 M5}
}

# Ports of the lane: name, width, direction, edge
set ports {
  clk             1   INPUT   south
  rst_n           1   INPUT   south
  ring_clk        1   INPUT   south
  ring_rst_n      1   INPUT   south
  lane_id         2   INPUT   east
  wr_valid        1   INPUT   west
  wr_ready        1   OUTPUT  west
  wr_data         128 INPUT   west
  wr_ctx          2   INPUT   west
  wr_last         1   INPUT   west
  fp_valid        1   OUTPUT  east
  fp_ready        1   INPUT   east
  fp_data         284 OUTPUT  east
  ring_in_data    1   INPUT   south
  ring_in_frame   1   INPUT   south
  ring_out_data   1   OUTPUT  south
  ring_out_frame  1   OUTPUT  south
  scan_en         1   INPUT   south
  test_mode       1   INPUT   south
  scan_in         4   INPUT   south
  scan_out        4   OUTPUT  south
}

# ==========================================================================
# Flow settings
# ==========================================================================

# The settings file holds the "NAME: value" lines of the flow's print
# targets, which give each value as the stage scripts see it
set settings {}
set channel [open $::env(SETTINGS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^([A-Z][A-Z0-9_]*): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $channel

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    fail "flow setting $name is missing from $::env(SETTINGS)"
    return ""
  }
  return [dict get $::settings $name]
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set flow_chains {}
foreach pair [setting SCAN_CHAINS] {
  lassign [split $pair :] chain clock
  dict set flow_chains $chain $clock
}
if {$flow_chains ne $chain_clocks} {
  fail "SCAN_CHAINS gives {[setting SCAN_CHAINS]}, not chains 0 to 2 on clk and 3 on ring_clk"
}

set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  fail "macro halo {$halo_x} x {$halo_y} is not a number"
  set halo_x 0
  set halo_y 0
}

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}
set top_level [routing_level $top_layer]

foreach {name area} [list DIE_AREA $die CORE_AREA $core] {
  set corners [lmap value [setting $name] {expr {round($value * $dbu)}}]
  if {$corners ne [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]} {
    fail "$name {[setting $name]} differs from the database's [format {(%.3f %.3f) (%.3f %.3f)} \
      [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]"
  }
}

# ==========================================================================
# Outline and utilization
# ==========================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_height / $core_width}]
note [format "core %.3f x %.3f um, height over width %.4f (die %.4f)" $core_width $core_height $aspect \
  [expr {double([$die dy]) / [$die dx]}]]
if {abs($aspect - $aspect_target) > $aspect_tolerance * $aspect_target} {
  fail [format "core height over width is %.4f, not %.1f within %.0f%%" $aspect $aspect_target [expr {100 * $aspect_tolerance}]]
}

set macros {}
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}

# Global placement removes the synthesis buffers and adds port buffers, and
# repair adds buffers back later, so the area moves by a few percent between
# stages. Four points either side of the target allow for that.
set utilization [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
note [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] [expr {100 * $utilization}]]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%% around the %.0f%% target" \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $utilization_target}]]
}

# ==========================================================================
# Macros
# ==========================================================================

set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set site_width 1
set row_height 1
if {[llength [$block getRows]]} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
} else {
  fail "the lane has no rows"
}
set staging {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^g_context\[([0-9]+)\]\.u_context/u_staging/} $name -> context] &&
      ![regexp {^g_context\\\[([0-9]+)\\\]\.u_context/u_staging/} $name -> context]} {
    fail "macro $name is not a staging macro"
    continue
  }
  dict set staging $context $inst
}
if {[lsort [dict keys $staging]] ne {0 1 2}} {
  fail "staging macros are found for contexts {[lsort [dict keys $staging]]}, not 0 to 2"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name at ([um [$box xMin]] [um [$box yMin]]) is off the [um $grid] um manufacturing grid"
  }

  # The kit's manufacturing grid is 1 nm, so the corner is also held to the
  # sites and rows, where the cut rows beside the macro line up with it
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name at ([um [$box xMin]] [um [$box yMin]]) is off the [um $site_width] x [um $row_height] um site grid"
  }
}

# --------------------------------------------------------------------------
# Orientation and pin edge
# --------------------------------------------------------------------------

# The side of the logic is taken from the context's own cells on the
# macro's nets. The datapath of a context spreads over its whole slice, and
# the write data buffers of the ingress serve all three macros.
dict for {context inst} $staging {
  set name [$inst getName]
  set prefix [string range $name 0 [string first /u_staging/ $name]]
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$box getDY] <= [$box getDX]} {
    fail "staging macro $context lies on its side ([$inst getOrient], [um [$box getDX]] x [um [$box getDY]] um)"
    continue
  }

  set pin_x {}
  set logic_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [string first $prefix [$cell getName]] == 0} {
        set cell_box [$cell getBBox]
        lappend logic_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
      }
    }
  }
  if {![llength $pin_x] || ![llength $logic_x]} {
    fail "staging macro $context has no connected signal pins"
    continue
  }
  set pins_mean  [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set logic_mean [expr {[tcl::mathop::+ {*}$logic_x] / [llength $logic_x]}]
  set pin_side   [expr {$pins_mean < $center_x ? "west" : "east"}]
  set logic_side [expr {$logic_mean < $center_x ? "west" : "east"}]
  note [format "staging macro %s %s at (%.3f %.3f), pins %s, its logic at x = %.1f um (%s)" \
    $context [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $pin_side [um $logic_mean] $logic_side]
  if {abs($pins_mean - $center_x) < 0.4 * [$box getDX]} {
    fail "staging macro $context has no pin edge on a long side ([$inst getOrient])"
  } elseif {$pin_side ne $logic_side} {
    fail "staging macro $context ([$inst getOrient]) has its pins $pin_side, away from its logic on the $logic_side"
  }
}

# ==========================================================================
# Rows and halos
# ==========================================================================

set minimum [expr {round($row_minimum * $dbu)}]
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
set rows [$block getRows]

foreach row $rows {
  set row_box [$row getBBox]
  if {[$row_box dx] < $minimum} {
    fail [format "row %s at (%.3f %.3f) is %.3f um wide, under %.0f" [$row getName] \
      [um [$row_box xMin]] [um [$row_box yMin]] [um [$row_box dx]] $row_minimum] row
  }
}

set keep_outs {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set margins [list $halo_dx $halo_dy $halo_dx $halo_dy]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [lmap margin $margins own [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      expr {max($margin, $own)}
    }]
  }
  lassign $margins left bottom right top
  set keep_out [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                     [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  dict set keep_outs $name $keep_out
  foreach row $rows {
    if {[overlaps [$row getBBox] {*}$keep_out]} {
      fail "row [$row getName] reaches into the halo of $name" row
    }
  }

  # Row stacks above and below, up to the core edge or the next macro
  set below [$core yMin]
  set above [$core yMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$other_box yMax] <= [$box yMin]} {
      set below [expr {max($below, [$other_box yMax] + $halo_dy)}]
    }
    if {[$other_box yMin] >= [$box yMax]} {
      set above [expr {min($above, [$other_box yMin] - $halo_dy)}]
    }
  }
  foreach gap [list [list $below [expr {[$box yMin] - $halo_dy}]] [list [expr {[$box yMax] + $halo_dy}] $above]] {
    lassign $gap gap_low gap_high
    if {$gap_high - $gap_low >= $minimum} {
      continue
    }
    foreach row $rows {
      if {[overlaps [$row getBBox] [$box xMin] $gap_low [$box xMax] $gap_high]} {
        fail [format "row %s stands in a stack of %.3f um beside %s" [$row getName] [um [expr {$gap_high - $gap_low}]] $name] row
        break
      }
    }
  }
}

# --------------------------------------------------------------------------
# Cells in halos
# --------------------------------------------------------------------------

# Global placement is not legal, so movable cells may still lie over a
# macro. They count once 99% of the movable cells sit on row sites, which a
# global placement never reaches, and fixed cells always count.
set sites {}
foreach row $rows {
  set row_box [$row getBBox]
  dict lappend sites [$row_box yMin] [list [$row_box xMin] [$row_box xMax] [$row getSpacing]]
}
proc on_site {inst} {
  set box [$inst getBBox]
  if {![dict exists $::sites [$box yMin]]} {
    return 0
  }
  foreach segment [dict get $::sites [$box yMin]] {
    lassign $segment left right pitch
    if {[$box xMin] >= $left && [$box xMax] <= $right && ([$box xMin] - $left) % $pitch == 0} {
      return 1
    }
  }
  return 0
}

set movable 0
set on_sites 0
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$fixed} {
    incr movable
    incr on_sites [on_site $inst]
  }
  set box [$inst getBBox]
  dict for {macro keep_out} $keep_outs {
    if {[overlaps $box {*}$keep_out]} {
      lappend in_halo [list $inst $fixed $macro]
    }
  }
}
set legal [expr {$on_sites >= 0.99 * $movable}]
set movable_in_halo 0
foreach entry $in_halo {
  lassign $entry inst fixed macro
  if {$fixed || $legal} {
    fail "[$inst getName] ([[$inst getMaster] getName]) lies in the halo of $macro" halo
  } else {
    incr movable_in_halo
  }
}
note [format "halo %.3f x %.3f um, %d of %d movable cells on row sites, %d over a halo not counted" \
  $halo_x $halo_y $on_sites $movable $movable_in_halo]

# ==========================================================================
# Pins
# ==========================================================================

set expected {}
foreach {name width direction edge} $ports {
  if {$width == 1} {
    dict set expected $name [list $direction $edge]
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set expected "$name\[$bit\]" [list $direction $edge]
    }
  }
}

set edge_counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    fail "port $name is not a lane port of the interface" pin
    continue
  }
  lassign [dict get $expected $name] direction wanted
  dict unset expected $name
  if {[$bterm getIoType] ne $direction} {
    fail "port $name is [$bterm getIoType], not $direction" pin
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "port $name is not placed" pin
    continue
  }
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set edges {}
      if {[$pin_box xMin] == [$die xMin]} { lappend edges west }
      if {[$pin_box xMax] == [$die xMax]} { lappend edges east }
      if {[$pin_box yMin] == [$die yMin]} { lappend edges south }
      if {[$pin_box yMax] == [$die yMax]} { lappend edges north }
      if {$edges ne [list $wanted] || $layer ni [dict get $edge_layers $wanted]} {
        set place [expr {[llength $edges] ? "on the [join $edges { and }] edge" : "off the edges"}]
        fail "port $name is $place in $layer, not on the $wanted edge in [join [dict get $edge_layers $wanted] { or }]" pin
      } else {
        dict incr edge_counts $wanted
      }
    }
  }
}
foreach name [dict keys $expected] {
  fail "port $name of the interface is missing" pin
}
note "pins on their edge: [join [lmap {edge count} $edge_counts {list $edge $count}] {, }]"

# ==========================================================================
# Routing and supply layers
# ==========================================================================

foreach {name value} [list MIN_ROUTING_LAYER [$block getMinRoutingLayer] MAX_ROUTING_LAYER [$block getMaxRoutingLayer]] {
  set level [routing_level [setting $name]]
  if {$level == 0} {
    fail "$name {[setting $name]} is not a routing layer"
  } elseif {$value == 0} {
    note "the database holds no $name, the flow's setting stands alone"
  } elseif {$value != $level} {
    fail "$name is [setting $name], but the database holds [[$tech findRoutingLayer $value] getName]"
  }
}
set max_level [routing_level [setting MAX_ROUTING_LAYER]]
if {$max_level > $top_level} {
  fail "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] is above $top_layer"
}
if {[setting TECH_LANE_SUPPLY_LAYER] ne $supply_layer} {
  fail "TECH_LANE_SUPPLY_LAYER is [setting TECH_LANE_SUPPLY_LAYER], not $supply_layer"
}
note "signal routing [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply pins on [setting TECH_LANE_SUPPLY_LAYER]"

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[routing_level [[$pin_box getTechLayer] getName]] > $top_level} {
        fail "pin [$bterm getName] has a shape on [[$pin_box getTechLayer] getName]" layer
      }
    }
  }
}

foreach inst $macros {
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          fail "macro [$inst getName] pin [$mterm getName] is on [$layer getName]" layer
          break
        }
      }
    }
  }
}

# Vias count by their top layer
proc shape_level {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getRoutingLevel]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set highest [expr {max($highest, [shape_level $shape])}]
    }
  }
  if {$highest == 0} {
    fail "$net_name has no grid"
  } elseif {$highest > $top_level} {
    fail "$net_name has grid shapes up to [[$tech findRoutingLayer $highest] getName]"
  }

  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        incr pins
        set layer [[$pin_box getTechLayer] getName]
        if {$layer ne $supply_layer} {
          fail "$net_name pin [$bterm getName] has a shape on $layer, not $supply_layer" layer
        }
      }
    }
  }
  if {!$pins} {
    fail "$net_name has no pins"
  }
  note "$net_name grid up to [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}], $pins pin shapes"
}

# Signal wires, once there are any
proc wire_level {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set highest 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                               $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set highest [expr {max($highest, [$layer getRoutingLevel])}]
  }
  odb::delete_dbWireDecoder $decoder
  return $highest
}

set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set level [wire_level $wire]
  if {$level > $top_level} {
    fail "net [$net getName] is routed up to [[$tech findRoutingLayer $level] getName]" layer
  }
}
note "$wired nets carry routing"

# ==========================================================================
# Scan chains
# ==========================================================================

proc is_buffer {inst} {
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
                [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"}]
}

# Scan inputs and scan_out ports reached from a net through buffers and
# inverters. Other output ports are functional loads and are skipped.
proc shift_targets {net} {
  set targets {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
          lappend targets [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend targets [list flop $inst]
        } elseif {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $targets
}

# The clock port of a clock pin, back through gates, buffers and inverters
set clock_cache {}
proc clock_port {iterm} {
  set net [$iterm getNet]
  set path {}
  set port ""
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      set port "unconnected"
      break
    }
    if {[dict exists $::clock_cache [$net getName]]} {
      set port [dict get $::clock_cache [$net getName]]
      break
    }
    lappend path [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port "undriven"
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set port "[[$inst getMaster] getName] [$inst getName]"
      break
    }
  }
  foreach name $path {
    dict set ::clock_cache $name $port
  }
  return $port
}

# --------------------------------------------------------------------------
# Flops and synchronizers
# --------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    fail "[$inst getName] ($master_name) is a register without scan" scan
  }
}

# The first stage of a synchronizer is the flop of a sync_2ff whose output
# feeds the other flop's D
set first_stages {}
foreach mod_inst [$block getModInsts] {
  if {![string match sync_2ff* [[$mod_inst getMaster] getName]]} {
    continue
  }
  set prefix "[$mod_inst getHierarchicalName]/"
  set stages {}
  foreach inst $flops {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend stages [$inst getName]
    }
  }
  set found ""
  foreach name $stages {
    set inst [$block findInst $name]
    set reached {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "D" && [$load getName] in $stages} {
            lappend reached $load
          } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [is_buffer $load]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    if {[llength $reached]} {
      set found $name
    }
  }
  if {[llength $stages] != 2 || $found eq ""} {
    fail "synchronizer [$mod_inst getHierarchicalName] has no clear first stage among {$stages}"
    continue
  }
  dict set first_stages $found 1
}
if {![dict size $first_stages]} {
  fail "no synchronizer is found, so chain ends cannot be checked against first stages"
}
set sync_pattern [setting SCAN_SYNC_FIRST_STAGE]
foreach inst $flops {
  set name [$inst getName]
  if {[string match $sync_pattern $name] != [dict exists $first_stages $name]} {
    fail "SCAN_SYNC_FIRST_STAGE {$sync_pattern} and the netlist disagree on $name"
  }
}
note "[llength $flops] scan flops, [dict size $first_stages] synchronizer first stages"

# --------------------------------------------------------------------------
# Chain trace
# --------------------------------------------------------------------------

set chain_of {}
set lengths {}
dict for {chain clock} $chain_clocks {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "chain $chain has no connected scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  set wrong_clock 0
  set ending ""
  while 1 {
    set targets [shift_targets $net]
    if {[llength $targets] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
      if {![llength $targets]} {
        set ending "is cut after $where"
      } else {
        set ending "forks after $where into [llength $targets] loads"
      }
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set ending "ends on $target"
      }
      break
    }
    if {[dict exists $chain_of [$target getName]]} {
      set ending "runs into [$target getName], already on chain [dict get $chain_of [$target getName]]"
      break
    }
    dict set chain_of [$target getName] $chain
    incr length
    set last $target
    set source [clock_port [$target findITerm CLK]]
    if {$source ne $clock} {
      incr wrong_clock
      fail "chain $chain ($clock) holds [$target getName], clocked by $source" clock
    }
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set ending "is cut after [$target getName], whose QN is open"
      break
    }
  }
  dict set lengths $chain $length
  if {$ending ne ""} {
    fail "chain $chain $ending"
  }
  if {$ending eq "" && $last ne "" && [dict exists $first_stages [$last getName]]} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  note [format "chain %s (%s) %5d flops%s, last %s" $chain $clock $length \
    [expr {$wrong_clock ? ", $wrong_clock on another clock" : ""}] [expr {$last eq "" ? "none" : [$last getName]}]]
}

set unchained 0
foreach inst $flops {
  if {![dict exists $chain_of [$inst getName]]} {
    incr unchained
    fail "[$inst getName] is on no chain" scan
  }
}
if {$unchained} {
  note "$unchained scan flops are on no chain"
}

# Balance among the clk chains
set clk_lengths {}
dict for {chain clock} $chain_clocks {
  if {$clock eq "clk" && [dict exists $lengths $chain]} {
    lappend clk_lengths [dict get $lengths $chain]
  }
}
if {[llength $clk_lengths]} {
  set longest  [tcl::mathfunc::max {*}$clk_lengths]
  set shortest [tcl::mathfunc::min {*}$clk_lengths]
  set mean     [expr {double([tcl::mathop::+ {*}$clk_lengths]) / [llength $clk_lengths]}]
  note [format "clk chains %d to %d flops, spread %.2f%% of the mean" $shortest $longest [expr {$mean ? 100.0 * ($longest - $shortest) / $mean : 0}]]
  if {$longest - $shortest > max(1, $clock_balance * $mean)} {
    fail [format "clk chains differ by %d flops, over %.0f%% of the mean %.0f" \
      [expr {$longest - $shortest}] [expr {100 * $clock_balance}] $mean]
  }
}

# ==========================================================================
# Verdict
# ==========================================================================

dict for {group count} $overflow {
  if {$count > 10} {
    lappend failures "[expr {$count - 10}] further $group failures"
  }
}

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Database   $::env(DATABASE)"
puts $report "Settings   $::env(SETTINGS)"
foreach line $notes {
  puts $report "  $line"
}
puts $report "Failures   [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

foreach line $notes {
  puts "floorplan_lane: $line"
}
foreach failure $failures {
  puts "floorplan_lane: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "floorplan_lane: PASS"
exit 0
