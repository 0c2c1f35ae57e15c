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

# scan_en is a timed input here, not a constant. The kit's clock gates pass
# no rising edge while SE is held at 1, which would leave every gated flop
# without a clock. It is timed against both clocks, as in the flow, and its
# budget of 0 keeps its paths into the other clock's registers within the
# crossings' bound. The capture cycle is then timed at the shift clock too.
set test_enable [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 $test_enable
set_input_delay {*}$core_clock -min 0 $test_enable
set_input_delay {*}$ring_clock -max 0 $test_enable -add_delay
set_input_delay {*}$ring_clock -min 0 $test_enable -add_delay
