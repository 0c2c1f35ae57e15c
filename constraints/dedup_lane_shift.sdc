# ==========================================================================
# dedup_lane_shift.sdc   Lane constraints, scan shift mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]

# ==========================================================================
# Mode
# ==========================================================================

# Shift mode holds test mode on, which holds the SRAM enables low
set_case_analysis 1 [get_ports test_mode]

source constraints/dedup_lane_common.sdc

# ==========================================================================
# Scan enable
# ==========================================================================

# scan_en is a timed input here, not a constant, with the scan ports' budget.
# The kit's clock gates pass no rising edge while SE is held at 1, which
# would leave every gated flop without a clock. The capture cycle is then
# timed at the shift clock as well.
set test_enable [get_ports scan_en]
set_input_delay {*}$core_clock -max $core_scan $test_enable
set_input_delay {*}$core_clock -min 0         $test_enable
set_input_delay {*}$ring_clock -max $ring_scan $test_enable -add_delay
set_input_delay {*}$ring_clock -min 0         $test_enable -add_delay
