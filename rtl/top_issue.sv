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
  input  logic [2:0]       free_entries,
  input  logic [3:0]       unissued_lookups,

  input  logic             replay_valid,
  input  logic             decrement_valid,
  input  logic [7:0]       decrement_row,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][7:0]  lane_row,
  input  logic [3:0][11:0] lane_id,

  output logic             replay_request,
  output logic             decrement_request,
  output logic [3:0]       lane_request
);

  // ========================================================================
  // Checks shared by every source
  // ========================================================================

  logic       slot_free;
  logic       entry_free;
  logic [4:0] lookups_pending;
  logic       locator_free;

  assign slot_free = ~spacing_busy & verdict_space & request_space;

  // Every new operation in flight may still miss
  assign entry_free = (free_entries > 3'(read_fresh));

  // Every lookup that has not passed the compare stage may still end as NEW
  assign lookups_pending = 5'(unissued_lookups) + 5'(read_lookup) + 5'(result_new);
  assign locator_free    = ({1'b0, locators_available} > lookups_pending);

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
  assign decrement_request = slot_free & entry_free & decrement_valid & ~row_listed(decrement_row);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_request[lane] = slot_free & entry_free & locator_free & lane_valid[lane]
                              & ~row_listed(lane_row[lane]) & ~id_listed(lane_id[lane]);
  end

endmodule
