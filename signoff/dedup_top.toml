# ==========================================================================
# dedup_top.toml   Sign-off configuration of the engine top level
# ==========================================================================

include = "signoff/dedup_top.limits.toml"
design  = "designs/dedup_top.json"

patience = 4

# ==========================================================================
# Built files
# ==========================================================================

[files]
synth = "build/flow/dedup_top/results/asap7/dedup_top/base/1_2_yosys.v"
odb   = "build/flow/dedup_top/results/asap7/dedup_top/base/6_final.odb"
gds   = "build/flow/dedup_top/results/asap7/dedup_top/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dedup_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dedup_top_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

# The kit's model ORs each write into the row and starts as X
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane partition, hardened on its own and placed four times
[[macro]]
name = "dedup_lane"
lef  = "build/views/dedup_lane/dedup_lane.lef"
gds  = "build/flow/dedup_lane/results/asap7/dedup_lane/base/6_final.gds"
lib  = { slow = "build/views/dedup_lane/dedup_lane_slow.lib", fast = "build/views/dedup_lane/dedup_lane_fast.lib", typical = "build/views/dedup_lane/dedup_lane_typical.lib" }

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

# Both resets are asynchronous at the pins and pass a two-stage synchronizer
# before they are registered and distributed
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each through a two-stage synchronizer in its own domain"

# The register ring node passes one access at a time between ring_clk and
# clk by a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_registers.u_ring_node.request_q", "u_ring_registers.u_ring_node.ack_q"]
reason = "request and acknowledge of the ring node, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_registers.u_ring_node.request_write_q", "u_ring_registers.u_ring_node.request_number_q"]
to     = ["u_ring_registers.u_ring_node.write_q", "u_ring_registers.u_ring_node.number_q"]
reason = "held on the ring side while request_q is high, and loaded on the clk side only once request_q has crossed"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_registers.u_ring_node.held_data_q"]
to     = ["u_ring_registers.u_ring_node.reply_q"]
reason = "held on the clk side while ack_q is high, and loaded on the ring side only once ack_q has crossed"

# ==========================================================================
# Coverage exclusions
# ==========================================================================

[[coverage.exclude]]
module = "dedup_lane"
text   = ["register_read_data_q <= 32'h00000000;"]
reason = "the ring node answers register numbers 3 and up itself and, in functional mode, strobes only known numbers to the clk side"

[[coverage.exclude]]
module = "top_ring_registers"
text   = ["register_read_data <= 32'd0;"]
reason = "the ring node answers register numbers 4 and up itself and, in functional mode, strobes only known numbers to the clk side"

[[coverage.exclude]]
module = "event_counter"
text   = ["else if (count_q == 32'hFFFFFFFF) begin"]
reason = "the hold at 0xFFFFFFFF needs 2^32 events after a reset or clear, about 4.8 s at 900 MHz, and the counter has no load"

# ==========================================================================
# Port budgets beside the specification's
# ==========================================================================

# In shift mode the functional ports keep their func budgets, which the
# 10 ns shift clock meets with room to spare
[[timing.port]]
name      = "wr*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "dec_*"
modes     = ["shift"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "vd_*"
modes     = ["shift"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name      = "im_*"
modes     = ["shift"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]

# In func mode the scan ports reach only held scan muxes. They take half
# their chain clock's period, the ring_clk chains first.
[[timing.port]]
name      = "scan_in[3]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[11]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[15]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_in[19]"
modes     = ["func"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[3]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[11]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[15]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out[19]"
modes     = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.5555]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5555]
