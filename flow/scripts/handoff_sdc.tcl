# ==========================================================================
# handoff_sdc.tcl   Self-contained hand-off SDC of one mode
# ==========================================================================

foreach name {LIBERTY_TCL FINAL_DB SPEF MODE_SDC OUT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "handoff_sdc: $name is not set"
    exit 2
  }
}

# ==========================================================================
# Design, every corner
# ==========================================================================

# The port budgets name the register nearest the mean arrival at every
# corner, as in sign-off, so all three corners are loaded here
source $::env(LIBERTY_TCL)
if {[info exists ::env(LANE_VIEWS)] && $::env(LANE_VIEWS) ne ""} {
  foreach corner {slow fast typical} {
    read_liberty -corner $corner [file join $::env(LANE_VIEWS) dedup_lane_$corner.lib]
  }
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# ==========================================================================
# Constraints
# ==========================================================================

# The mode SDC places its budgets through a procedure of the sign-off
# installation. write_sdc gives the evaluated commands, with the reference
# pins and propagated clocks, so the file needs nothing beside the netlist.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT_SDC)

utl::info FLW 852 "$::env(MODE_SDC) written out as $::env(OUT_SDC)."
