# ==========================================================================
# dedup_top.limits.toml   Specification limits of the engine's top level
# ==========================================================================

kind  = "block"
kit   = "asap7"
cells = 30000                     # twice the estimate of 15,000

[limits]
ir_drop_pct = 1.5                 # top share of the 2% a rail

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.6
macro_mw.fakeram_256x64  = 0.9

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
# Port budgets
# --------------------------------------------------------------------------

[[timing.port]]
name      = "wr*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "vd_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "im_*"
modes     = ["func"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name      = "ring_in_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "*"
modes    = ["func", "shift"]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 4.0

# --------------------------------------------------------------------------
# Goals
# --------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_mbps"  # FIGURE throughput_mbps of the workload run
min    = 10300

# Outline at RTL freeze: 317.088 x 444.96 um (1.4:1) holds the four lanes
# at 54%, the channels and the macro strip; 2% is left as for the lane
[[goal]]
figure = "die_area_um2"
max    = 143900
