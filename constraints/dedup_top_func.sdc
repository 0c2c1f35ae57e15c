# ==========================================================================
# dedup_top_func.sdc   Top constraints, functional mode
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

source constraints/dedup_top_common.sdc

# ==========================================================================
# Scan inputs
# ==========================================================================

# The scan inputs have a budget in shift mode only (design specification,
# section 8.3). Functional mode holds scan_en at 0, and every load of a scan
# input is the scan-data pin of a scan flop whose scan enable follows
# scan_en, so nothing that a scan input carries is captured here; make
# scan-func-inputs proves it on the final netlists of both levels. The clk
# chains' inputs are given nine core cycles, the 10 ns of the shift clock,
# and keep their hold check at the launch edge. A multicycle path keeps them
# clocked inputs, where a false path would make them asynchronous ones.
set_multicycle_path -setup 9 -from [get_ports $core_scan_inputs]
set_multicycle_path -hold  8 -from [get_ports $core_scan_inputs]
