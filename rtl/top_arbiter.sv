// ==========================================================================
// top_arbiter.sv   Issue arbiter over replay, decrement and lanes
// ==========================================================================

module top_arbiter (
  input  logic       clk,
  input  logic       reset,

  input  logic       replay_request,
  input  logic       decrement_request,
  input  logic [3:0] lane_request,

  output logic       replay_grant,
  output logic       decrement_grant,
  output logic [3:0] lane_grant,
  output logic       issue
);

  logic       decrement_turn;
  logic [1:0] lane_pointer;

  // ========================================================================
  // Round robin over lanes
  // ========================================================================

  logic [3:0] lane_first;
  logic [1:0] lane_chosen;
  logic       any_lane;

  always_comb begin
    lane_first  = 4'd0;
    lane_chosen = lane_pointer;
    for (int offset = 3; offset >= 0; offset--) begin
      if (lane_request[2'(lane_pointer + 2'(offset))]) begin
        lane_chosen = 2'(lane_pointer + 2'(offset));
      end
    end
    lane_first[lane_chosen] = lane_request[lane_chosen];
  end

  assign any_lane = |lane_request;

  // ========================================================================
  // Replay first, then decrement and lanes in turn
  // ========================================================================

  always_comb begin
    replay_grant    = 1'b0;
    decrement_grant = 1'b0;
    lane_grant      = 4'd0;
    if (replay_request) begin
      replay_grant = 1'b1;
    end else if (decrement_request && (decrement_turn || !any_lane)) begin
      decrement_grant = 1'b1;
    end else begin
      lane_grant = lane_first;
    end
  end

  assign issue = replay_grant | decrement_grant | (|lane_grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      decrement_turn <= 1'b1;
      lane_pointer   <= 2'd0;
    end else begin
      if (decrement_grant) begin
        decrement_turn <= 1'b0;
      end else if (|lane_grant) begin
        decrement_turn <= 1'b1;
        lane_pointer   <= lane_chosen + 2'd1;
      end
    end
  end

endmodule
