# ==========================================================================
# pdn_top.tcl   Top power mesh on M8 and M9, lanes and SRAMs
# ==========================================================================

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# The M9 straps are the top's supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# At a 5.4 um pitch and a 2.0 um offset, one M5 pair lands in the port
# buffer band and at least one in each channel, whose rails would float
# otherwise. Over the lanes M5 is cut, over the SRAMs it passes.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.0

# M7 runs over the lanes as well and carries their supply up to the mesh.
# Over the lanes the core M6 gives way to the lane grid's own M6.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these layers break the deck's cut
# spacing (V6 and V8), so their cuts are set apart explicitly
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Lanes
# ==========================================================================

# The lane's supply pins are its M5 straps, 216 um long and 0.12 um wide.
# The drop analysis draws a lane's current from the middle and both ends
# of each pin, which the core M6 at 10.8 um met up to 6.8 um away. These
# pairs are placed from each lane's own edge. The 21st lies at the middle
# and the 41st ends 0.57 um below the upper edge. The first lies 0.36 um
# above the lower edge, clear of the M5 signal pins and wholly on the two
# supply pins that start 0.264 um up, where a partial overlap gets odd vias.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dedup_lane -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.36 -offset 0.5 -starts_with POWER

add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# ==========================================================================
# SRAMs
# ==========================================================================

# The SRAMs' supply pins are M4 rails across the macro, reached from the
# M5 straps that pass over it
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
