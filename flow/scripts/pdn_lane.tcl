# ==========================================================================
# pdn_lane.tcl   Lane power grid, rails to M5 pins
# ==========================================================================

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Standard-cell grid
# ==========================================================================

# M5 straps are the lane's supply pins. The top reaches them from M6 and
# M7, so they run the full height of the lane, over the macros too.
set supply_layer $::env(TECH_LANE_SUPPLY_LAYER)
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The 0.2 um offset keeps every strap pair clear of the ends of the SRAMs'
# M4 rails, where a strap that only grazes the rail gets no via
add_pdn_stripe -grid lane -layer $supply_layer -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.2 \
  -extend_to_boundary

add_pdn_connect -grid lane -layers [list M1 M2]
add_pdn_connect -grid lane -layers [list M2 $supply_layer]

# ==========================================================================
# Staging SRAMs
# ==========================================================================

# The SRAMs' supply pins are M4 rails across the whole macro. The macro
# grid only adds the vias from the lane's M5 straps, which pass over it.
define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid staging -layers [list M4 $supply_layer]
