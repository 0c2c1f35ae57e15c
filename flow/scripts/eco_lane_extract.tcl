# ==========================================================================
# eco_lane_extract.tcl   Extraction of a routed lane round
# ==========================================================================

foreach name {ECO_DB ECO_SPEF EXTRACTION_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "eco_lane_extract: $name is not set"
    exit 2
  }
}

read_db $::env(ECO_DB)

# Same rules and cut resistances as the sign-off extraction, whose single
# SPEF serves every corner. It runs in a session of its own because a
# detailed route after extract_parasitics in the same session broke
# connectivity on untouched nets and crashed.
set cut_resistance {
  V1  17.2
  V2  17.2
  V3  17.2
  V4  11.8
  V5  11.8
  V6   8.2
  V7   8.2
  V8   6.3
  V9   6.3
}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(ECO_SPEF)
