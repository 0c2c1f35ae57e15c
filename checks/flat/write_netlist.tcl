# ==========================================================================
# write_netlist.tcl   Verilog netlist of a database, logic cells only
# ==========================================================================

read_db $::env(DATABASE)

# Masters without a signal pin (tap, fill, decap) stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
