# ==========================================================================
# cells_top.tcl   Top's own cell count and area
# ==========================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Lanes and SRAMs are blocks and are counted apart from the top's cells
set cells 0
set area 0.0
set flops 0
set gates 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    continue
  }
  incr cells
  set area [expr {$area + $master_area}]
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match ICG* [$master getName]]} {
    incr gates
  }
}

set report [open $::env(REPORT) w]
puts $report "Database     $::env(DATABASE)"
puts $report [format "Cells        %d" $cells]
puts $report [format "Area         %.1f um2" $area]
puts $report [format "Flops        %d" $flops]
puts $report [format "Clock gates  %d" $gates]
dict for {name count} $macros {
  puts $report [format "Block        %-18s %d" $name $count]
}
close $report
puts [read [open $::env(REPORT)]]
