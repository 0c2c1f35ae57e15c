# ==========================================================================
# dedup_lane.limits.toml   Specification limits of the lane partition
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 54000                     # twice the estimate of 27,000

[limits]
ir_drop_pct = 0.5                 # lane share of the 2% a rail

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 1.6

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "ring_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

# Outline at RTL freeze: 107.568 x 216.0 um gives the 54% utilization of
# the synthesized cells and three macros; 2% is left for synthesis settings
[[goal]]
figure = "die_area_um2"
max    = 23700
