// ==========================================================================
// top_issue.sv   Issue checks for replays, decrements and lookups
// ==========================================================================

module top_issue (
  input  logic             spacing_busy,
  input  logic             verdict_space,
  input  logic             request_space,
  input  logic             read_fresh,
  input  logic             read_lookup,
  input  logic             result_new,
  input  logic [3:0]       locators_available,

  input  logic [3:0]       blocking,
  input  logic [3:0][7:0]  blocking_row,
  input  logic             pending_row_valid,
  input  logic [7:0]       pending_row,
  input  logic [3:0]       primary_id_valid,
  input  logic [3:0][11:0] primary_id,
  input  logic [3:0]       follower_id_valid,
  input  logic [3:0][11:0] follower_id,
  input  logic             pending_id_valid,
  input  logic [11:0]      pending_id,
  input  logic [2:0]       free_count,
  input  logic             entry_released,
  input  logic             entry_allocated,
  input  logic [3:0]       waiting_lookups,

  input  logic             replay_valid,
  input  logic             decrement_valid,
  input  logic [7:0]       decrement_row,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][7:0]  lane_row,
  input  logic [3:0][11:0] lane_id,

  output logic             replay_request,
  output logic             decrement_request,
  output logic [3:0]       lane_request,
  output logic             decrement_ready,
  output logic [3:0]       lane_ready,
  output logic             locator_free
);

  // ========================================================================
  // Checks shared by every source
  // ========================================================================

  logic slot_free;
  logic entry_free;

  assign slot_free = ~spacing_busy & verdict_space & request_space;

  // Free entries against misses in flight
  // Every new operation in flight may still miss. The registered count is
  // compared ahead, and the update cycle's release and allocation only
  // select the result, to keep the adders off the issue path.

  logic [1:0] entries_held;
  logic [2:0] free_above;

  assign entries_held = 2'(read_fresh) + 2'(entry_allocated);

  for (genvar count = 0; count < 3; count++) begin : g_free_above
    assign free_above[count] = (free_count > 3'(count));
  end

  always_comb begin
    case (entries_held)
      2'd0:    entry_free = entry_released | free_above[0];
      2'd1:    entry_free = entry_released ? free_above[0] : free_above[1];
      default: entry_free = entry_released ? free_above[1] : free_above[2];
    endcase
  end

  // Locators against lookups in flight
  // Every lookup that has not passed the compare stage may still end as
  // NEW. The lookups known only late in the cycle select one of four
  // margins compared ahead.

  logic signed [5:0] locator_margin;
  logic        [3:0] locator_above;
  logic        [1:0] late_lookups;

  assign locator_margin = $signed({2'b00, locators_available}) - $signed({2'b00, waiting_lookups});

  for (genvar count = 0; count < 4; count++) begin : g_locator_above
    assign locator_above[count] = (locator_margin > $signed(6'(count)));
  end

  assign late_lookups = 2'(pending_id_valid) + 2'(read_lookup) + 2'(result_new);
  assign locator_free = locator_above[late_lookups];

  // ========================================================================
  // Row and sequence-number holds
  // ========================================================================

  function automatic logic row_listed(input logic [7:0] row);
    logic listed;
    listed = pending_row_valid & (pending_row == row);
    for (int entry = 0; entry < 4; entry++) begin
      listed = listed | (blocking[entry] & (blocking_row[entry] == row));
    end
    return listed;
  endfunction

  function automatic logic id_listed(input logic [11:0] id);
    logic listed;
    listed = pending_id_valid & (pending_id == id);
    for (int entry = 0; entry < 4; entry++) begin
      listed = listed
             | (primary_id_valid[entry] & (primary_id[entry] == id))
             | (follower_id_valid[entry] & (follower_id[entry] == id));
    end
    return listed;
  endfunction

  // ========================================================================
  // Requests to the arbiter
  // ========================================================================

  assign replay_request    = slot_free & replay_valid;
  assign decrement_ready   = decrement_valid & ~row_listed(decrement_row);
  assign decrement_request = slot_free & entry_free & decrement_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_ready[lane]   = lane_valid[lane] & ~row_listed(lane_row[lane]) & ~id_listed(lane_id[lane]);
    assign lane_request[lane] = slot_free & entry_free & locator_free & lane_ready[lane];
  end

endmodule
