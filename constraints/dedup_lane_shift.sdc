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

# Shift mode holds the scan enable on, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test mode on, which holds the SRAM enables low
set_case_analysis 1 [get_ports test_mode]

source constraints/dedup_lane_common.sdc
