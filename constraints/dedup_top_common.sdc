# ==========================================================================
# dedup_top_common.sdc   Top boundary, derates, budgets and exceptions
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

# The bucket and bloom SRAMs have a typical view only, so they carry twice
# the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# --------------------------------------------------------------------------
# clk: write data, west edge
# --------------------------------------------------------------------------

set write_inputs [get_ports {wr*_valid wr*_data[*] wr*_ctx[*] wr*_last}]
set_input_delay  {*}$core_clock -max 500 $write_inputs
set_input_delay  {*}$core_clock -min 0   $write_inputs
set_output_delay {*}$core_clock -max 500 [get_ports wr*_ready]
set_output_delay {*}$core_clock -min 0   [get_ports wr*_ready]

# --------------------------------------------------------------------------
# clk: decrements and verdicts, east edge
# --------------------------------------------------------------------------

set decrement_inputs [get_ports {dec_valid dec_data[*]}]
set_input_delay  {*}$core_clock -max 444 $decrement_inputs
set_input_delay  {*}$core_clock -min 0   $decrement_inputs
set_output_delay {*}$core_clock -max 444 [get_ports dec_ready]
set_output_delay {*}$core_clock -min 0   [get_ports dec_ready]

set verdict_outputs [get_ports {vd_valid vd_data[*]}]
set_output_delay {*}$core_clock -max 444 $verdict_outputs
set_output_delay {*}$core_clock -min 0   $verdict_outputs
set_input_delay  {*}$core_clock -max 444 [get_ports vd_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports vd_ready]

# --------------------------------------------------------------------------
# clk: index manager, north edge
# --------------------------------------------------------------------------

set request_outputs [get_ports {im_req_valid im_req_data[*]}]
set_output_delay {*}$core_clock -max 611 $request_outputs
set_output_delay {*}$core_clock -min 0   $request_outputs
set_input_delay  {*}$core_clock -max 611 [get_ports im_req_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports im_req_ready]

set fill_inputs [get_ports {im_fill_valid im_fill_data[*]}]
set_input_delay  {*}$core_clock -max 611 $fill_inputs
set_input_delay  {*}$core_clock -min 0   $fill_inputs
set_output_delay {*}$core_clock -max 611 [get_ports im_fill_ready]
set_output_delay {*}$core_clock -min 0   [get_ports im_fill_ready]

# --------------------------------------------------------------------------
# ring_clk: register ring, south edge
# --------------------------------------------------------------------------

set ring_half [expr {0.5 * [get_property [get_clocks ring_clk] period]}]
set ring_inputs [get_ports {ring_in_data ring_in_frame}]
set ring_outputs [get_ports {ring_out_data ring_out_frame}]
set_input_delay  {*}$ring_clock -max $ring_half $ring_inputs
set_input_delay  {*}$ring_clock -min 0          $ring_inputs
set_output_delay {*}$ring_clock -max $ring_half $ring_outputs
set_output_delay {*}$ring_clock -min 0          $ring_outputs

# --------------------------------------------------------------------------
# Scan chains, south edge
# --------------------------------------------------------------------------

# Chain 4N+3 of lane N and chain 19 run on ring_clk, the others on clk.
# Each port takes half its clock's period.
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set ring_chains {3 7 11 15 19}
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_inputs scan_in[$chain]
    lappend ring_scan_outputs scan_out[$chain]
  } else {
    lappend core_scan_inputs scan_in[$chain]
    lappend core_scan_outputs scan_out[$chain]
  }
}
set_input_delay  {*}$core_clock -max $core_half [get_ports $core_scan_inputs]
set_input_delay  {*}$core_clock -min 0          [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_half [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0          [get_ports $core_scan_outputs]
set_input_delay  {*}$ring_clock -max $ring_half [get_ports $ring_scan_inputs]
set_input_delay  {*}$ring_clock -min 0          [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max $ring_half [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0          [get_ports $ring_scan_outputs]

# ==========================================================================
# Exceptions
# ==========================================================================

# rst_n is asynchronous at the pin and enters a two-stage synchronizer. One
# core period bounds its route so that release reaches the first stage in
# time for the synchronizer's two to three cycles.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]

# ring_rst_n is asynchronous at the pin as well, bounded by one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]

# Reset release is synchronized, so the pins carry no hold requirement
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The top's ring node crosses between clk and ring_clk through two-stage
# synchronizers. One core period bounds the data, so held data settles
# before its synchronized qualifier arrives.
set core_period [get_property [get_clocks clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Same bound for the return direction of the handshakes
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold between the clocks, return direction, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
