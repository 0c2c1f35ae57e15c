# ==========================================================================
# dedup_lane.toml   Sign-off configuration of the lane partition
# ==========================================================================

include = "signoff/dedup_lane.limits.toml"
design  = "designs/dedup_lane.json"

# ==========================================================================
# Built files
# ==========================================================================

[files]
synth = "build/flow/dedup_lane/results/asap7/dedup_lane/base/1_2_yosys.v"
odb   = "build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.odb"
gds   = "build/flow/dedup_lane/results/asap7/dedup_lane/eco3/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dedup_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dedup_lane_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

# The kit's model ORs each write into the row and starts as X
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The lane is tested where it stands, so the top's bloom macros need a model
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and chained after placement"

# ==========================================================================
# Clock-domain crossings
# ==========================================================================

# The register ring node passes one access at a time between ring_clk and
# clk by a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_q", "u_ring_node.ack_q"]
reason = "request and acknowledge of the ring node, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write_q", "u_ring_node.request_number_q"]
to     = ["u_ring_node.write_q", "u_ring_node.number_q"]
reason = "held on the ring side while request_q is high, and loaded on the clk side only once request_q has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_data_q"]
to     = ["u_ring_node.reply_q"]
reason = "held on the clk side while ack_q is high, and loaded on the ring side only once ack_q has crossed"

# ==========================================================================
# Coverage exclusions
# ==========================================================================

[[coverage.exclude]]
module = "dedup_lane"
text   = ["register_read_data_q <= 32'h00000000;"]
reason = "the ring node answers register numbers 3 and up itself and, in functional mode, strobes only known numbers to the clk side"

[[coverage.exclude]]
module = "event_counter"
text   = ["else if (count_q == 32'hFFFFFFFF) begin"]
reason = "the hold at 0xFFFFFFFF needs 2^32 events after a reset or clear, about 4.8 s at 900 MHz, and the counter has no load"

# ==========================================================================
# Port budgets
# ==========================================================================

# The top's budgets plus its own wire to the lane, as derived in the lane SDC
[[timing.port]]
name      = "wr_*"
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "fp_*"
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name      = "lane_id*"
input_ns  = [0.0, 0.100]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_rst_n"
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[3]"
input_ns  = [0.0, 5.2]

[[timing.port]]
name      = "scan_out[3]"
output_ns = [0.0, 5.2]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.7555]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.7555]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.2]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.2]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# In shift mode scan_en is timed as an input against both clocks, with the
# scan ports' budget
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 5.2]
