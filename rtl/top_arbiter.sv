// ==========================================================================
// top_arbiter.sv   Issue arbiter over replay, decrement and lanes
// ==========================================================================

module top_arbiter (
  input  logic       clk,
  input  logic       reset,

  input  logic       replay_request,
  input  logic       decrement_request,
  input  logic [3:0] lane_request,
  input  logic       decrement_ready,
  input  logic [3:0] lane_ready,
  input  logic       locator_free,

  output logic       replay_grant,
  output logic       decrement_grant,
  output logic [3:0] lane_grant,
  output logic       decrement_pick,
  output logic [3:0] lane_pick,
  output logic       issue
);

  logic       decrement_turn;
  logic [1:0] lane_pointer;

  // ========================================================================
  // Round robin over lanes
  // ========================================================================

  function automatic logic [3:0] first_lane(input logic [3:0] requests, input logic [1:0] pointer);
    logic [3:0] first;
    first = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (requests[2'(pointer + 2'(offset))]) begin
        first = 4'd1 << 2'(pointer + 2'(offset));
      end
    end
    return first;
  endfunction

  logic [3:0] lane_first;
  logic       any_lane;

  assign lane_first = first_lane(lane_request, lane_pointer);
  assign any_lane   = |lane_request;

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

  assign issue = replay_request | decrement_request | any_lane;

  // ========================================================================
  // Operation select
  // ========================================================================
  // The slot, entry and locator checks are common to every lane, so the
  // lane that wins whenever one issues follows from the row and sequence
  // holds alone. The operation mux is steered by these early picks, and
  // only the clock-gate enable waits for the full checks.

  assign lane_pick      = first_lane(lane_ready, lane_pointer);
  assign decrement_pick = decrement_ready & (decrement_turn | ~(locator_free & (|lane_ready)));

  logic [1:0] lane_pointer_next;

  always_comb begin
    lane_pointer_next = lane_pointer;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_pick[lane]) begin
        lane_pointer_next = 2'(lane + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decrement_turn <= 1'b1;
      lane_pointer   <= 2'd0;
    end else begin
      if (decrement_grant) begin
        decrement_turn <= 1'b0;
      end else if (|lane_grant) begin
        decrement_turn <= 1'b1;
        lane_pointer   <= lane_pointer_next;
      end
    end
  end

endmodule
