// ==========================================================================
// latency_probe.sv   Record register probes for the latency run
// ==========================================================================

// Bound into the bench by the latency check only, because the sign-off
// bench may not reach inside dut and these nets do not survive synthesis.
module latency_probe (
  output logic       bound,
  output logic [3:0] lane_first,
  output logic [3:0] lane_second,
  output logic       decrement
);

  assign bound       = 1'b1;
  assign lane_first  = dedup_tb.dut.boundary_valid;
  assign lane_second = dedup_tb.dut.lane_record_valid;
  assign decrement   = dedup_tb.dut.decrement_valid;

endmodule

bind dedup_tb latency_probe u_latency_probe (
  .bound       (probes_bound),
  .lane_first  (probe_lane_first),
  .lane_second (probe_lane_second),
  .decrement   (probe_decrement)
);
