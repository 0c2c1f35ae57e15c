# ==========================================================================
# liberty_limits.tcl   Transition limit on the input pins of a timing model
# ==========================================================================

# write_timing_model gives a block's pins no transition limit, so neither
# the level above's repairs nor its sign-off hold the nets into them. Each
# input pin of the model takes the limit of the cell libraries that the
# block was built from. Returns the limit in the libraries' time unit and
# the number of pins, and stops the session when either is missing.
proc limit_input_transitions {library cell_libraries} {
  set limit ""
  foreach cell_library $cell_libraries {
    if {$limit eq "" && [regexp {default_max_transition\s*:\s*([0-9.]+)} [exec zcat -f $cell_library] -> value]} {
      set limit $value
    }
  }
  if {$limit eq ""} {
    puts stderr "liberty_limits: no default_max_transition in the cell libraries"
    exit 2
  }
  set channel [open $library]
  set text [read $channel]
  close $channel
  set count [regsub -all {\n(\s*)direction : input;} $text "\n\\1direction : input;\n\\1max_transition : $limit;" text]
  if {!$count} {
    puts stderr "liberty_limits: no input pin in $library"
    exit 2
  }
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
  return [list $limit $count]
}
