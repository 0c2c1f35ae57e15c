# ==========================================================================
# slvt_share.tcl   Share of SLVT cells among standard cells
# ==========================================================================

source [file join [file dirname [info script]] report.tcl]

set name    slvt_share
set maximum 32.0

require_env $name {DATABASE REPORT}
set block [open_database $name $::env(DATABASE)]

# Fill, decap, tap and end-cap cells carry no logic and are left out, as
# are macros. Tie cells count as standard cells.
set excluded_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
                    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set counts [dict create SL 0 L 0 R 0 other 0]
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr excluded "macros"
    continue
  }
  if {$type in $excluded_types || [$inst isPhysicalOnly]} {
    dict incr excluded $type
    continue
  }
  if {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  give_up $name "no standard cells in $::env(DATABASE)"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

report "Database   $::env(DATABASE)"
report "Rule       SLVT cells (master name ending in _SL) over all standard"
report "           cells. Fill, decap, tap, end-cap, physical-only cells and"
report "           macros are excluded."
report "Maximum    [format %.0f $maximum]% of cells"
report ""
report [format "%-24s %8s" Excluded Count]
foreach type [lsort [dict keys $excluded]] {
  report [format "%-24s %8d" $type [dict get $excluded $type]]
}
report ""
report [format "%-24s %8s %8s" "Threshold voltage" Cells Share]
foreach {flavour label} {L LVT R RVT SL SLVT other "no suffix"} {
  set count [dict get $counts $flavour]
  report [format "%-24s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
report [format "%-24s %8d" Total $total]

finish $name [expr {$share <= $maximum}] [format "%.2f%%" $share]
