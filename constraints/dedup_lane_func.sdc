# ==========================================================================
# dedup_lane_func.sdc   Lane constraints, functional mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33  [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {clk ring_clk}]

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode holds the scan enable off
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test mode off, which frees the SRAM enables
set_case_analysis 0 [get_ports test_mode]

source constraints/dedup_lane_common.sdc
