# ==========================================================================
# dedup_lane_common.sdc   Lane boundary, derates, budgets and exceptions
# ==========================================================================

# ==========================================================================
# Boundary
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==========================================================================
# Derates
# ==========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# clk: write data, west edge
# --------------------------------------------------------------------------

# The top's 500 ps at its west pins, plus 100 ps for its port buffer and up
# to 120 um of M6/M7 to the far lane column (about 55 ps at SS, 5% derated)
set write_inputs [get_ports {wr_valid wr_data[*] wr_ctx[*] wr_last}]
set_input_delay  {*}$core_clock -max 600 $write_inputs
set_input_delay  {*}$core_clock -min 0   $write_inputs
set_output_delay {*}$core_clock -max 600 [get_ports wr_ready]
set_output_delay {*}$core_clock -min 0   [get_ports wr_ready]

# --------------------------------------------------------------------------
# clk: fingerprint records and lane number, east edge
# --------------------------------------------------------------------------

# A top register across a channel of at most 12 um takes fp_* and drives
# fp_ready. Its clock-to-output at SS (about 70 ps), one repeater (30 ps)
# and the channel's wire fit in 150 ps, with the rest left to the top.
set record_outputs [get_ports {fp_valid fp_data[*]}]
set_output_delay {*}$core_clock -max 150 $record_outputs
set_output_delay {*}$core_clock -min 0   $record_outputs
set_input_delay  {*}$core_clock -max 150 [get_ports fp_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports fp_ready]

# lane_id is a strap from tie cells beside the lane, about 100 ps away. It
# reaches both domains, so it is timed against both clocks and never counts
# as a crossing.
set_input_delay  {*}$core_clock -max 100 [get_ports lane_id[*]]
set_input_delay  {*}$core_clock -min 0   [get_ports lane_id[*]]
set_input_delay  {*}$ring_clock -max 100 [get_ports lane_id[*]] -add_delay
set_input_delay  {*}$ring_clock -min 0   [get_ports lane_id[*]] -add_delay

# --------------------------------------------------------------------------
# clk: core reset, south edge
# --------------------------------------------------------------------------

# rst_n comes from one top register that serves all four lanes over up to
# 300 um of buffered M6/M7, about 400 ps at SS with its clock-to-output
set_input_delay  {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# --------------------------------------------------------------------------
# ring_clk: ring and ring reset, south edge
# --------------------------------------------------------------------------

# Ring nodes are registered at both ends of each hop, so each side takes
# half the ring period, as at the top's pins
set ring_half [expr {0.5 * [get_property [get_clocks ring_clk] period]}]
set ring_inputs [get_ports {ring_in_data ring_in_frame ring_rst_n}]
set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_input_delay  {*}$ring_clock -max $ring_half $ring_inputs
set_input_delay  {*}$ring_clock -min 0          $ring_inputs
set_output_delay {*}$ring_clock -max $ring_half $ring_outputs
set_output_delay {*}$ring_clock -min 0          $ring_outputs

# --------------------------------------------------------------------------
# Scan chains, south edge
# --------------------------------------------------------------------------

# Chains 0 to 2 run on clk and chain 3 on ring_clk. Each port takes half
# its clock's period, as at the top's pins, plus 200 ps for the top's
# port buffer and up to 300 um of route to the lane.
set core_scan [expr {0.5 * [get_property [get_clocks clk] period] + 200}]
set ring_scan [expr {$ring_half + 200}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$core_clock -max $core_scan $core_scan_inputs
set_input_delay  {*}$core_clock -min 0          $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan $core_scan_outputs
set_output_delay {*}$core_clock -min 0          $core_scan_outputs
set_input_delay  {*}$ring_clock -max $ring_scan [get_ports scan_in[3]]
set_input_delay  {*}$ring_clock -min 0          [get_ports scan_in[3]]
set_output_delay {*}$ring_clock -max $ring_scan [get_ports scan_out[3]]
set_output_delay {*}$ring_clock -min 0          [get_ports scan_out[3]]

# ==========================================================================
# Exceptions
# ==========================================================================

# The ring node's handshakes cross between clk and ring_clk through two-stage
# synchronizers. One core period bounds the data, so held data settles before
# its synchronized qualifier arrives.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Same bound for the return direction of the handshakes
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between the clocks, return direction, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
