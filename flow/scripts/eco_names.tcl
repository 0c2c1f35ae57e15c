# ==========================================================================
# eco_names.tcl   Net names that a Verilog netlist can hold
# ==========================================================================

# A Verilog module cannot declare a wire and an instance of one name. A
# net whose name equals an instance's gets the suffix _out (then _out2 and
# on until the name is free). Only names change: no cell, pin or wire.
# The step fails if a clash is left.

foreach name {ECO_DB ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_names: $name is not set"
    exit 2
  }
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Names in use
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set used [dict create]
foreach net [$block getNets] {
  dict set used [$net getName] 1
}

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $instances $name]} {
    continue
  }
  set new ${name}_out
  set index 1
  while {[dict exists $used $new] || [dict exists $instances $new]} {
    set new ${name}_out[incr index]
  }
  if {![$net rename $new]} {
    puts stderr "eco_names: net $name could not be renamed to $new"
    exit 1
  }
  dict set used $new 1
  puts "eco_names: net $name renamed to $new"
  incr renamed
}

# Check
set left 0
foreach net [$block getNets] {
  if {[dict exists $instances [$net getName]]} {
    puts stderr "eco_names: net [$net getName] still shares an instance's name"
    incr left
  }
}
if {$left > 0} {
  exit 1
}
puts "eco_names: $renamed nets renamed"
write_db $::env(ECO_OUT)
