// ==========================================================================
// lane_egress.sv   Round-robin record arbiter and fingerprint port
// ==========================================================================

module lane_egress #(
  parameter int CONTEXTS = 3
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [1:0]                lane_id,

  input  logic [CONTEXTS-1:0]       record_valid,
  input  logic [CONTEXTS-1:0][255:0] record_digest,
  input  logic [CONTEXTS-1:0][15:0] record_length,
  output logic [CONTEXTS-1:0]       record_grant,

  output logic                      fp_valid,
  input  logic                      fp_ready,
  output logic [283:0]              fp_data,

  output logic                      record_sent
);

  // ========================================================================
  // Arbiter
  // ========================================================================

  logic [1:0]               last_grant_q;
  logic [CONTEXTS-1:0][7:0] sequence_q;
  logic                     skid_valid_q;
  logic                     arbiter_ready;
  logic                     grant_any;
  logic [1:0]               chosen;
  logic [283:0]             chosen_record;
  logic [3:0]               requests;

  assign arbiter_ready = ~skid_valid_q;
  assign requests      = 4'(record_valid);

  function automatic logic [1:0] following(input logic [1:0] current, input logic [1:0] offset);
    following = current + offset;
    if (({1'b0, current} + {1'b0, offset}) >= 3'(CONTEXTS)) begin
      following = following - 2'(CONTEXTS);
    end
  endfunction

  // First requesting context after the one served last. The nearest one is
  // tested last, so it wins.
  always_comb begin
    chosen = following(last_grant_q, 2'(CONTEXTS));
    for (int offset = CONTEXTS; offset >= 1; offset--) begin
      if (requests[following(last_grant_q, 2'(offset))]) begin
        chosen = following(last_grant_q, 2'(offset));
      end
    end
  end

  assign grant_any = arbiter_ready & (|record_valid);

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      record_grant[index] = grant_any & (chosen == 2'(index));
    end
  end

  assign chosen_record = {sequence_q[chosen], lane_id, chosen, record_length[chosen], record_digest[chosen]};

  logic arbiter_clk;

  clock_gate u_arbiter_gate (
    .clk         (clk),
    .enable      (grant_any | reset),
    .test_enable (scan_en),
    .gated_clk   (arbiter_clk)
  );

  // Sequence numbers count the records of each context from 0 after reset
  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      last_grant_q <= 2'(CONTEXTS - 1);
      sequence_q   <= '0;
    end
    else begin
      last_grant_q       <= chosen;
      sequence_q[chosen] <= sequence_q[chosen] + 8'd1;
    end
  end

  // ========================================================================
  // Output register and skid register
  // ========================================================================

  // fp_ready reaches only the load enables here. A registered copy would
  // arrive one edge after the transfer it reports, and the record shown
  // meanwhile would be taken twice.
  logic         out_valid_q;
  logic [283:0] out_data_q;
  logic [283:0] skid_data_q;
  logic         out_free;
  logic         out_load;

  assign out_free = ~out_valid_q | fp_ready;
  assign out_load = out_free & (skid_valid_q | grant_any);

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : chosen_record;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (grant_any),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= chosen_record;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end
    else begin
      out_valid_q  <= ~out_free | skid_valid_q | grant_any;
      skid_valid_q <= ~out_free & (skid_valid_q | grant_any);
    end
  end

  assign fp_valid = out_valid_q;
  assign fp_data  = out_data_q;

  // ========================================================================
  // Transfer count
  // ========================================================================

  logic sent_valid_q;
  logic sent_ready_q;

  always_ff @(posedge clk) begin
    sent_ready_q <= fp_ready;
    if (reset) begin
      sent_valid_q <= 1'b0;
    end
    else begin
      sent_valid_q <= out_valid_q;
    end
  end

  assign record_sent = sent_valid_q & sent_ready_q;

endmodule
