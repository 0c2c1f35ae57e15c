// ==========================================================================
// miter_lookup.sv   Frozen against new lookup and queues, from reset
// ==========================================================================

module miter_lookup (
  input  logic              reset,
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
  input  logic              range_wanted,
  input  logic              vd_ready,
  input  logic              im_req_ready
);

  logic clk;

  clock_toggle u_clock (.clk (clk));

  // ========================================================================
  // Frozen design
  // ========================================================================

  logic [3:0]   lane_record_take_frozen;
  logic         decrement_take_frozen;
  logic [3:0]   outstanding_frozen;
  logic [3:0]   replay_take_frozen;
  logic         locator_take_frozen;
  logic         verdict_push_frozen;
  logic [319:0] verdict_push_data_frozen;
  logic         verdict_cancel_frozen;
  logic         request_push_frozen;
  logic [295:0] request_push_data_frozen;
  logic         request_cancel_frozen;
  logic         issue_frozen;
  logic [1:0]   verdict_claims_free_frozen;
  logic [2:0]   request_claims_free_frozen;
  logic         vd_valid_frozen;
  logic [319:0] vd_data_frozen;
  logic         im_req_valid_frozen;
  logic [295:0] request_head_frozen;
  logic         range_sent_frozen;
  logic         queue_push_frozen;
  logic [295:0] queue_push_data_frozen;

  top_lookup_frozen u_frozen (
    .clk (clk), .reset (reset), .scan_en (1'b0), .test_mode (1'b0),
    .sweep_active (sweep_active), .sweep_row (sweep_row),
    .bloom_row_valid (bloom_row_valid), .bloom_row_partition (bloom_row_partition),
    .bloom_row_index (bloom_row_index), .bloom_row_word (bloom_row_word),
    .lane_record_valid (lane_record_valid), .lane_record_data (lane_record_data),
    .lane_record_take (lane_record_take_frozen),
    .decrement_valid (decrement_valid), .decrement_data (decrement_data),
    .decrement_take (decrement_take_frozen),
    .outstanding (outstanding_frozen), .replay_take (replay_take_frozen),
    .place_full (place_full), .place_found (place_found), .place_locator (place_locator),
    .place_count (place_count), .place_count_big (place_count_big),
    .locator (locator), .locators_available (locators_available),
    .locator_take (locator_take_frozen),
    .verdict_space (verdict_claims_free_frozen != 2'd0),
    .verdict_push (verdict_push_frozen), .verdict_push_data (verdict_push_data_frozen),
    .verdict_cancel (verdict_cancel_frozen),
    .request_space (request_claims_free_frozen != 3'd0),
    .request_push (request_push_frozen), .request_push_data (request_push_data_frozen),
    .request_cancel (request_cancel_frozen),
    .issue (issue_frozen)
  );

  top_queue_frozen #(.WIDTH (320), .DEPTH (3)) u_verdict_queue_frozen (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count ({1'b0, issue_frozen}), .cancel (verdict_cancel_frozen),
    .push (verdict_push_frozen), .push_data (verdict_push_data_frozen),
    .claims_free (verdict_claims_free_frozen),
    .out_valid (vd_valid_frozen), .out_ready (vd_ready), .out_data (vd_data_frozen)
  );

  assign range_sent_frozen      = range_wanted & ~request_push_frozen & (request_claims_free_frozen >= 3'd2);
  assign queue_push_frozen      = request_push_frozen | range_sent_frozen;
  assign queue_push_data_frozen = request_push_frozen ? request_push_data_frozen : {4'd3, 292'd0};

  top_queue_frozen #(.WIDTH (296), .DEPTH (4)) u_request_queue_frozen (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count (2'(issue_frozen) + 2'(range_sent_frozen)), .cancel (request_cancel_frozen),
    .push (queue_push_frozen), .push_data (queue_push_data_frozen),
    .claims_free (request_claims_free_frozen),
    .out_valid (im_req_valid_frozen), .out_ready (im_req_ready), .out_data (request_head_frozen)
  );

  // ========================================================================
  // New design
  // ========================================================================

  logic [3:0]   lane_record_take_new;
  logic         decrement_take_new;
  logic [3:0]   outstanding_new;
  logic [3:0]   replay_take_new;
  logic         locator_take_new;
  logic         verdict_push_new;
  logic [319:0] verdict_push_data_new;
  logic         verdict_cancel_new;
  logic         request_push_new;
  logic [295:0] request_push_data_new;
  logic         request_cancel_new;
  logic         issue_new;
  logic [1:0]   verdict_claims_free_new;
  logic [2:0]   request_claims_free_new;
  logic         vd_valid_new;
  logic [319:0] vd_data_new;
  logic         im_req_valid_new;
  logic [295:0] request_head_new;
  logic         range_sent_new;
  logic         queue_push_new;
  logic [295:0] queue_push_data_new;

  top_lookup u_new (
    .clk (clk), .reset (reset), .scan_en (1'b0), .test_mode (1'b0),
    .sweep_active (sweep_active), .sweep_row (sweep_row),
    .bloom_row_valid (bloom_row_valid), .bloom_row_partition (bloom_row_partition),
    .bloom_row_index (bloom_row_index), .bloom_row_word (bloom_row_word),
    .lane_record_valid (lane_record_valid), .lane_record_data (lane_record_data),
    .lane_record_take (lane_record_take_new),
    .decrement_valid (decrement_valid), .decrement_data (decrement_data),
    .decrement_take (decrement_take_new),
    .outstanding (outstanding_new), .replay_take (replay_take_new),
    .place_full (place_full), .place_found (place_found), .place_locator (place_locator),
    .place_count (place_count), .place_count_big (place_count_big),
    .locator (locator), .locators_available (locators_available),
    .locator_take (locator_take_new),
    .verdict_space (verdict_claims_free_new != 2'd0),
    .verdict_push (verdict_push_new), .verdict_push_data (verdict_push_data_new),
    .verdict_cancel (verdict_cancel_new),
    .request_space (request_claims_free_new != 3'd0),
    .request_push (request_push_new), .request_push_data (request_push_data_new),
    .request_cancel (request_cancel_new),
    .issue (issue_new)
  );

  top_queue #(.WIDTH (320), .DEPTH (3)) u_verdict_queue_new (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count ({1'b0, issue_new}), .cancel (verdict_cancel_new),
    .push (verdict_push_new), .push_data (verdict_push_data_new),
    .claims_free (verdict_claims_free_new),
    .out_valid (vd_valid_new), .out_ready (vd_ready), .out_data (vd_data_new)
  );

  assign range_sent_new      = range_wanted & ~request_push_new & (request_claims_free_new >= 3'd2);
  assign queue_push_new      = request_push_new | range_sent_new;
  assign queue_push_data_new = request_push_new ? request_push_data_new : {4'd3, 292'd0};

  top_queue #(.WIDTH (296), .DEPTH (4)) u_request_queue_new (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count (2'(issue_new) + 2'(range_sent_new)), .cancel (request_cancel_new),
    .push (queue_push_new), .push_data (queue_push_data_new),
    .claims_free (request_claims_free_new),
    .out_valid (im_req_valid_new), .out_ready (im_req_ready), .out_data (request_head_new)
  );

  // ========================================================================
  // Probes, tied to the flattened nets by the run script
  // ========================================================================

  logic [316:0] f_issue_operation, n_issue_operation;
  logic [2:0]   f_free_count;
  logic         f_allocate;
  logic         n_entry_released;
  logic         n_entry_allocated;
  logic [3:0]   f_lane_grant;
  logic         f_replay_grant;
  logic         f_decrement_grant;
  logic         f_issue_fill,     n_issue_fill;
  logic         f_issue_follower, n_issue_follower;
  logic [1:0]   f_replay_entry,   n_replay_entry;
  logic [1:0]   f_list_entry,     n_list_entry;
  logic [7:0]   f_mem_ce,    n_mem_ce;
  logic [7:0]   f_mem_we,    n_mem_we;
  logic [63:0]  f_mem_addr,  n_mem_addr;
  logic [511:0] f_bucket_wd, n_bucket_wd;
  logic [255:0] f_bloom_wd,  n_bloom_wd;

  logic         f_ce_0, f_we_0;
  logic [7:0]   f_addr_0;
  logic [127:0] f_wd_0;
  logic         f_ce_1, f_we_1;
  logic [7:0]   f_addr_1;
  logic [127:0] f_wd_1;
  logic         f_ce_2, f_we_2;
  logic [7:0]   f_addr_2;
  logic [127:0] f_wd_2;
  logic         f_ce_3, f_we_3;
  logic [7:0]   f_addr_3;
  logic [127:0] f_wd_3;
  logic         f_ce_4, f_we_4;
  logic [7:0]   f_addr_4;
  logic [63:0] f_wd_4;
  logic         f_ce_5, f_we_5;
  logic [7:0]   f_addr_5;
  logic [63:0] f_wd_5;
  logic         f_ce_6, f_we_6;
  logic [7:0]   f_addr_6;
  logic [63:0] f_wd_6;
  logic         f_ce_7, f_we_7;
  logic [7:0]   f_addr_7;
  logic [63:0] f_wd_7;
  logic         n_ce_0, n_we_0;
  logic [7:0]   n_addr_0;
  logic [127:0] n_wd_0;
  logic         n_ce_1, n_we_1;
  logic [7:0]   n_addr_1;
  logic [127:0] n_wd_1;
  logic         n_ce_2, n_we_2;
  logic [7:0]   n_addr_2;
  logic [127:0] n_wd_2;
  logic         n_ce_3, n_we_3;
  logic [7:0]   n_addr_3;
  logic [127:0] n_wd_3;
  logic         n_ce_4, n_we_4;
  logic [7:0]   n_addr_4;
  logic [63:0] n_wd_4;
  logic         n_ce_5, n_we_5;
  logic [7:0]   n_addr_5;
  logic [63:0] n_wd_5;
  logic         n_ce_6, n_we_6;
  logic [7:0]   n_addr_6;
  logic [63:0] n_wd_6;
  logic         n_ce_7, n_we_7;
  logic [7:0]   n_addr_7;
  logic [63:0] n_wd_7;
  assign f_mem_ce   = {f_ce_7, f_ce_6, f_ce_5, f_ce_4, f_ce_3, f_ce_2, f_ce_1, f_ce_0};
  assign f_mem_we   = {f_we_7, f_we_6, f_we_5, f_we_4, f_we_3, f_we_2, f_we_1, f_we_0};
  assign f_mem_addr = {f_addr_7, f_addr_6, f_addr_5, f_addr_4, f_addr_3, f_addr_2, f_addr_1, f_addr_0};
  assign f_bucket_wd = {f_wd_3, f_wd_2, f_wd_1, f_wd_0};
  assign f_bloom_wd  = {f_wd_7, f_wd_6, f_wd_5, f_wd_4};
  assign n_mem_ce   = {n_ce_7, n_ce_6, n_ce_5, n_ce_4, n_ce_3, n_ce_2, n_ce_1, n_ce_0};
  assign n_mem_we   = {n_we_7, n_we_6, n_we_5, n_we_4, n_we_3, n_we_2, n_we_1, n_we_0};
  assign n_mem_addr = {n_addr_7, n_addr_6, n_addr_5, n_addr_4, n_addr_3, n_addr_2, n_addr_1, n_addr_0};
  assign n_bucket_wd = {n_wd_3, n_wd_2, n_wd_1, n_wd_0};
  assign n_bloom_wd  = {n_wd_7, n_wd_6, n_wd_5, n_wd_4};

  // ========================================================================
  // Reset first
  // ========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ========================================================================
  // Outputs equal in every cycle
  // ========================================================================

  always_comb begin
    if (started) begin
      assert (issue_frozen            == issue_new);
      assert (lane_record_take_frozen == lane_record_take_new);
      assert (decrement_take_frozen   == decrement_take_new);
      assert (outstanding_frozen      == outstanding_new);
      assert (replay_take_frozen      == replay_take_new);
      assert (locator_take_frozen     == locator_take_new);
      assert (verdict_push_frozen     == verdict_push_new);
      assert (verdict_cancel_frozen   == verdict_cancel_new);
      assert (request_push_frozen     == request_push_new);
      assert (request_cancel_frozen   == request_cancel_new);
      assert (verdict_claims_free_frozen == verdict_claims_free_new);
      assert (request_claims_free_frozen == request_claims_free_new);
      assert (vd_valid_frozen         == vd_valid_new);
      assert (im_req_valid_frozen     == im_req_valid_new);
      if (verdict_push_frozen) begin
        assert (verdict_push_data_frozen == verdict_push_data_new);
      end
      if (request_push_frozen) begin
        assert (request_push_data_frozen == request_push_data_new);
      end
      if (vd_valid_frozen) begin
        assert (vd_data_frozen == vd_data_new);
      end
      if (im_req_valid_frozen) begin
        assert (request_head_frozen == request_head_new);
      end
      if (issue_frozen) begin
        assert (f_issue_operation == n_issue_operation);
      end
    end
  end

  // Pipeline inputs equal, which makes sharing the pipeline exact
  always_comb begin
    if (started) begin
      assert (f_issue_fill     == n_issue_fill);
      assert (f_issue_follower == n_issue_follower);
      assert (f_replay_entry   == n_replay_entry);
      assert (f_list_entry     == n_list_entry);
    end
  end

  // Macro inputs equal, which makes sharing the read data exact
`ifndef SHARE_PIPELINE
  always_comb begin
    if (started) begin
      assert (f_mem_ce == n_mem_ce);
      for (int macro = 0; macro < 8; macro++) begin
        if (f_mem_ce[macro]) begin
          assert (f_mem_we[macro]          == n_mem_we[macro]);
          assert (f_mem_addr[8*macro +: 8] == n_mem_addr[8*macro +: 8]);
        end
      end
      for (int macro = 0; macro < 4; macro++) begin
        if (f_mem_ce[macro] && f_mem_we[macro]) begin
          assert (f_bucket_wd[128*macro +: 128] == n_bucket_wd[128*macro +: 128]);
        end
        if (f_mem_ce[macro + 4] && f_mem_we[macro + 4]) begin
          assert (f_bloom_wd[64*macro +: 64] == n_bloom_wd[64*macro +: 64]);
        end
      end
    end
  end
`endif

  // ========================================================================
  // Covers
  // ========================================================================


  always_comb begin
    if (started && !reset) begin
      cover (f_lane_grant != 4'd0);
      cover (f_decrement_grant);
      cover (f_replay_grant);
      cover (verdict_push_frozen && vd_valid_frozen);
      cover (f_allocate);
      cover (f_free_count == 3'd1 && f_allocate);
      cover (f_free_count == 3'd0 && f_allocate);
      cover (n_entry_released && n_entry_allocated);
    end
  end

endmodule
