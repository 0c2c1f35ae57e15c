// ==========================================================================
// miter_issue.sv   Frozen against new issue logic, arbitrary state
// ==========================================================================

module miter_issue (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_row,
  input  logic              bloom_row_valid,
  input  logic [1:0]        bloom_row_partition,
  input  logic [7:0]        bloom_row_index,
  input  logic [63:0]       bloom_row_word,
  input  logic [3:0]        lane_record_valid,
  input  logic [3:0][283:0] lane_record_data,
  input  logic              decrement_valid,
  input  logic [287:0]      decrement_data,
  input  logic [3:0]        place_full,
  input  logic [3:0]        place_found,
  input  logic [3:0][31:0]  place_locator,
  input  logic [3:0][7:0]   place_count,
  input  logic [3:0]        place_count_big,
  input  logic [31:0]       locator,
  input  logic [3:0]        locators_available,
  input  logic              verdict_space,
  input  logic              request_space
);

  // ========================================================================
  // Both designs on the same inputs
  // ========================================================================

  logic [3:0] take_frozen;
  logic [3:0] take_new;
  logic       decrement_take_frozen;
  logic       decrement_take_new;
  logic [3:0] outstanding_frozen;
  logic [3:0] outstanding_new;
  logic [3:0] replay_take_frozen;
  logic [3:0] replay_take_new;
  logic       issue_frozen;
  logic       issue_new;

  top_lookup_frozen u_frozen (
    .clk (clk), .reset (reset), .scan_en (scan_en), .test_mode (test_mode),
    .sweep_active (sweep_active), .sweep_row (sweep_row),
    .bloom_row_valid (bloom_row_valid), .bloom_row_partition (bloom_row_partition),
    .bloom_row_index (bloom_row_index), .bloom_row_word (bloom_row_word),
    .lane_record_valid (lane_record_valid), .lane_record_data (lane_record_data),
    .lane_record_take (take_frozen),
    .decrement_valid (decrement_valid), .decrement_data (decrement_data),
    .decrement_take (decrement_take_frozen),
    .outstanding (outstanding_frozen), .replay_take (replay_take_frozen),
    .place_full (place_full), .place_found (place_found), .place_locator (place_locator),
    .place_count (place_count), .place_count_big (place_count_big),
    .locator (locator), .locators_available (locators_available), .locator_take (),
    .verdict_space (verdict_space), .verdict_push (), .verdict_push_data (), .verdict_cancel (),
    .request_space (request_space), .request_push (), .request_push_data (), .request_cancel (),
    .issue (issue_frozen)
  );

  top_lookup u_new (
    .clk (clk), .reset (reset), .scan_en (scan_en), .test_mode (test_mode),
    .sweep_active (sweep_active), .sweep_row (sweep_row),
    .bloom_row_valid (bloom_row_valid), .bloom_row_partition (bloom_row_partition),
    .bloom_row_index (bloom_row_index), .bloom_row_word (bloom_row_word),
    .lane_record_valid (lane_record_valid), .lane_record_data (lane_record_data),
    .lane_record_take (take_new),
    .decrement_valid (decrement_valid), .decrement_data (decrement_data),
    .decrement_take (decrement_take_new),
    .outstanding (outstanding_new), .replay_take (replay_take_new),
    .place_full (place_full), .place_found (place_found), .place_locator (place_locator),
    .place_count (place_count), .place_count_big (place_count_big),
    .locator (locator), .locators_available (locators_available), .locator_take (),
    .verdict_space (verdict_space), .verdict_push (), .verdict_push_data (), .verdict_cancel (),
    .request_space (request_space), .request_push (), .request_push_data (), .request_cancel (),
    .issue (issue_new)
  );

  // ========================================================================
  // Probes
  // ========================================================================
  // Left undriven here and tied to the flattened nets by the run script,
  // because hierarchical references do not elaborate reliably.

  logic         f_spacing_busy,     n_spacing_busy;
  logic         f_read_fresh,       n_read_fresh;
  logic         f_read_lookup,      n_read_lookup;
  logic         f_result_valid,     n_result_valid;
  logic         f_result_commit,    n_result_commit;
  logic         f_result_miss,      n_result_miss;
  logic         f_result_held,      n_result_held;
  logic         f_result_new,       n_result_new;
  logic         f_result_fill,      n_result_fill;
  logic         f_result_follower,  n_result_follower;
  logic [1:0]   f_result_entry,     n_result_entry;
  logic [316:0] f_result_operation, n_result_operation;

  logic [7:0]        f_state,           n_state;
  logic [3:0]        f_follower_valid,  n_follower_valid;
  logic [3:0]        f_follower_issued, n_follower_issued;
  logic [1267:0]     f_primary,         n_primary;
  logic [1267:0]     f_follower,        n_follower;
  logic              f_decrement_turn,  n_decrement_turn;
  logic [1:0]        f_lane_pointer,    n_lane_pointer;

  logic         f_locator_free,      n_locator_free;
  logic         f_entry_free,        n_entry_free;
  logic         f_replay_request,    n_replay_request;
  logic         f_decrement_request, n_decrement_request;
  logic [3:0]   f_lane_request,      n_lane_request;
  logic         f_replay_grant,      n_replay_grant;
  logic         f_decrement_grant,   n_decrement_grant;
  logic [3:0]   f_lane_grant,        n_lane_grant;
  logic         f_issue_fill,        n_issue_fill;
  logic         f_issue_follower,    n_issue_follower;
  logic [1:0]   f_replay_entry,      n_replay_entry;
  logic [1:0]   f_list_entry,        n_list_entry;
  logic [316:0] f_issue_operation,   n_issue_operation;
  logic [2:0]   f_free_count;
  logic         f_allocate;

  // ========================================================================
  // Equal state in the first step
  // ========================================================================
  // Pipeline outputs are free (stub), the miss-table and arbiter registers
  // start anywhere, and both copies are tied together only at step 0.

  logic [1:0] step = 2'd0;

  always_ff @(posedge clk) begin
    if (step != 2'd3) begin
      step <= step + 2'd1;
    end
  end

  always_comb begin
`ifndef NO_STATE_TIE
    if (step == 2'd0) begin
`else
    if (1'b0) begin
`endif
      assume (f_spacing_busy     == n_spacing_busy);
      assume (f_read_fresh       == n_read_fresh);
      assume (f_read_lookup      == n_read_lookup);
      assume (f_result_valid     == n_result_valid);
      assume (f_result_commit    == n_result_commit);
      assume (f_result_miss      == n_result_miss);
      assume (f_result_held      == n_result_held);
      assume (f_result_new       == n_result_new);
      assume (f_result_fill      == n_result_fill);
      assume (f_result_follower  == n_result_follower);
      assume (f_result_entry     == n_result_entry);
      assume (f_result_operation == n_result_operation);
      assume (f_state            == n_state);
      assume (f_follower_valid   == n_follower_valid);
      assume (f_follower_issued  == n_follower_issued);
      assume (f_primary          == n_primary);
      assume (f_follower         == n_follower);
      assume (f_decrement_turn   == n_decrement_turn);
      assume (f_lane_pointer     == n_lane_pointer);
    end
  end

  // ========================================================================
  // Claim 1, entry and locator checks
  // ========================================================================
  // The frozen free_entries wraps to 7 when nothing is free and an entry is
  // allocated, so entry_free is compared only outside that case.

  logic frozen_wrap;

  assign frozen_wrap = (f_free_count == 3'd0) & f_allocate;

  always_comb begin
    if (step == 2'd0) begin
      assert (f_locator_free == n_locator_free);
`ifndef WRAP_INCLUDED
      if (!frozen_wrap) begin
`endif
        assert (f_entry_free        == n_entry_free);
        assert (f_replay_request    == n_replay_request);
        assert (f_decrement_request == n_decrement_request);
        assert (f_lane_request      == n_lane_request);
`ifndef WRAP_INCLUDED
      end
`endif
    end
  end

  // ========================================================================
  // Claim 2, grants and the operation into L0
  // ========================================================================

  always_comb begin
    if (step == 2'd0 && !frozen_wrap) begin
      assert (issue_frozen          == issue_new);
      assert (f_replay_grant        == n_replay_grant);
      assert (f_decrement_grant     == n_decrement_grant);
      assert (f_lane_grant          == n_lane_grant);
      assert (take_frozen           == take_new);
      assert (decrement_take_frozen == decrement_take_new);
      assert (replay_take_frozen    == replay_take_new);
      assert (outstanding_frozen    == outstanding_new);
      assert (f_issue_fill          == n_issue_fill);
      assert (f_issue_follower      == n_issue_follower);
      assert (f_replay_entry        == n_replay_entry);
      assert (f_list_entry          == n_list_entry);
`ifndef OP_UNGUARDED
      if (issue_frozen) begin
`endif
        assert (f_issue_operation == n_issue_operation);
`ifndef OP_UNGUARDED
      end
`endif
    end
  end

  // Registers one step later
  logic wrap_before;

  always_ff @(posedge clk) begin
    wrap_before <= frozen_wrap;
  end

  always_comb begin
    if (step == 2'd1 && !wrap_before) begin
      assert (f_decrement_turn  == n_decrement_turn);
      assert (f_lane_pointer    == n_lane_pointer);
      assert (f_state           == n_state);
      assert (f_follower_valid  == n_follower_valid);
      assert (f_follower_issued == n_follower_issued);
    end
  end

`ifdef COVERS
  // Each source can win
  always_comb begin
    if (step == 2'd0 && !frozen_wrap) begin
      cover (f_replay_grant);
      cover (f_decrement_grant && n_decrement_turn);
      cover (f_decrement_grant && !n_decrement_turn);
      cover (f_lane_grant[0] && f_decrement_request);
      cover (f_lane_grant[3] && n_lane_pointer == 2'd1);
      cover (!issue_frozen && f_issue_operation != n_issue_operation);
      cover (f_entry_free && !f_locator_free && n_decrement_request);
    end
  end
`endif

`ifdef WRAP_INCLUDED
  // Show the wrap case where the two differ
  always_comb begin
    if (step == 2'd0) begin
      cover (frozen_wrap && f_entry_free && !n_entry_free);
    end
  end
`endif

endmodule
