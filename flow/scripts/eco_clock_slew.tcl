# ==========================================================================
# eco_clock_slew.tcl   Clock pins over the slew limit, typical corner
# ==========================================================================

foreach name {LIBERTY_TCL ECO_DB ECO_SPEF ECO_SDC LAYER_RC SLEW_LIMIT SINKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_clock_slew: $name is not set"
    exit 2
  }
}

# The limit binds at the typical corner, and a session with several
# corners reports the slowest slew, so only typical Liberty is read
set channel [open $::env(LIBERTY_TCL)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^read_liberty -corner typical (\S+)} $line -> library]} {
    read_liberty $library
  }
}
close $channel

read_db $::env(ECO_DB)
source $::env(LAYER_RC)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set channel [open $::env(SINKS) w]
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $::env(SLEW_LIMIT)} {
    puts $channel "[get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] [format %.1f $slew]"
    incr count
  }
}
close $channel
utl::info FLW 995 "$count clock pins over $::env(SLEW_LIMIT) ps at the typical corner."
