// ==========================================================================
// top_lookup.sv   Lookup engine, issue, pipeline and miss table
// ==========================================================================

module top_lookup (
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
  output logic [3:0]        lane_record_take,
  input  logic              decrement_valid,
  input  logic [287:0]      decrement_data,
  output logic              decrement_take,

  output logic [3:0]        outstanding,
  output logic [3:0]        replay_take,
  input  logic [3:0]        place_full,
  input  logic [3:0]        place_found,
  input  logic [3:0][31:0]  place_locator,
  input  logic [3:0][7:0]   place_count,
  input  logic [3:0]        place_count_big,

  input  logic [31:0]       locator,
  input  logic [3:0]        locators_available,
  output logic              locator_take,

  input  logic              verdict_space,
  output logic              verdict_push,
  output logic [319:0]      verdict_push_data,
  output logic              verdict_cancel,
  input  logic              request_space,
  output logic              request_push,
  output logic [295:0]      request_push_data,
  output logic              request_cancel,

  output logic              issue
);

  // ========================================================================
  // Pipeline
  // ========================================================================

  logic         spacing_busy;
  logic         read_fresh;
  logic         read_lookup;
  logic         result_valid;
  logic         result_commit;
  logic         result_miss;
  logic         result_held;
  logic         result_new;
  logic         result_fill;
  logic         result_follower;
  logic [1:0]   result_entry;
  logic [316:0] result_operation;
  logic [1:0]   list_entry;

  logic [316:0] issue_operation;
  logic         issue_fill;
  logic         issue_follower;
  logic         replay_follower;
  logic [1:0]   replay_entry;

  top_pipeline u_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .sweep_active         (sweep_active),
    .sweep_row            (sweep_row),
    .bloom_row_valid      (bloom_row_valid),
    .bloom_row_partition  (bloom_row_partition),
    .bloom_row_index      (bloom_row_index),
    .bloom_row_word       (bloom_row_word),
    .issue                (issue),
    .issue_operation      (issue_operation),
    .issue_fill           (issue_fill),
    .issue_follower       (issue_follower),
    .issue_entry          (replay_entry),
    .issue_fill_found     (place_found[replay_entry]),
    .issue_fill_locator   (place_locator[replay_entry]),
    .issue_fill_count     (place_count[replay_entry]),
    .issue_fill_count_big (place_count_big[replay_entry]),
    .list_entry           (list_entry),
    .range_locator        (locator),
    .spacing_busy         (spacing_busy),
    .read_fresh           (read_fresh),
    .read_lookup          (read_lookup),
    .result_valid         (result_valid),
    .result_commit        (result_commit),
    .result_miss          (result_miss),
    .result_held          (result_held),
    .result_new           (result_new),
    .result_fill          (result_fill),
    .result_follower      (result_follower),
    .result_entry         (result_entry),
    .result_operation     (result_operation),
    .locator_take         (locator_take),
    .verdict_push         (verdict_push),
    .verdict_data         (verdict_push_data),
    .verdict_cancel       (verdict_cancel),
    .request_push         (request_push),
    .request_data         (request_push_data),
    .request_cancel       (request_cancel)
  );

  // ========================================================================
  // Miss table
  // ========================================================================

  logic             replay_valid;
  logic [316:0]     replay_operation;
  logic             replay_grant;
  logic [3:0]       blocking;
  logic [3:0][7:0]  blocking_row;
  logic             pending_row_valid;
  logic [7:0]       pending_row;
  logic [3:0]       primary_id_valid;
  logic [3:0][11:0] primary_id;
  logic [3:0]       follower_id_valid;
  logic [3:0][11:0] follower_id;
  logic             pending_id_valid;
  logic [11:0]      pending_id;
  logic [2:0]       free_count;
  logic             entry_released;
  logic             entry_allocated;
  logic [3:0]       waiting_lookups;

  top_miss_table u_miss_table (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .place_full        (place_full),
    .outstanding       (outstanding),
    .result_valid      (result_valid),
    .result_commit     (result_commit),
    .result_miss       (result_miss),
    .result_held       (result_held),
    .result_fill       (result_fill),
    .result_follower   (result_follower),
    .result_entry      (result_entry),
    .result_operation  (result_operation),
    .list_entry        (list_entry),
    .replay_valid      (replay_valid),
    .replay_follower   (replay_follower),
    .replay_entry      (replay_entry),
    .replay_operation  (replay_operation),
    .replay_issue      (replay_grant),
    .replay_take       (replay_take),
    .blocking          (blocking),
    .blocking_row      (blocking_row),
    .pending_row_valid (pending_row_valid),
    .pending_row       (pending_row),
    .primary_id_valid  (primary_id_valid),
    .primary_id        (primary_id),
    .follower_id_valid (follower_id_valid),
    .follower_id       (follower_id),
    .pending_id_valid  (pending_id_valid),
    .pending_id        (pending_id),
    .free_count        (free_count),
    .entry_released    (entry_released),
    .entry_allocated   (entry_allocated),
    .waiting_lookups   (waiting_lookups)
  );

  // ========================================================================
  // Issue checks and arbiter
  // ========================================================================

  logic [3:0]       lane_valid;
  logic [3:0][7:0]  lane_row;
  logic [3:0][11:0] lane_id;
  logic             replay_request;
  logic             decrement_request;
  logic [3:0]       lane_request;
  logic             decrement_grant;
  logic [3:0]       lane_grant;
  logic             decrement_ready;
  logic [3:0]       lane_ready;
  logic             locator_free;
  logic             decrement_pick;
  logic [3:0]       lane_pick;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_view
    assign lane_valid[lane]       = lane_record_valid[lane];
    assign lane_row[lane]         = lane_record_data[lane][63:56];
    assign lane_id[lane]          = lane_record_data[lane][283:272];
    assign lane_record_take[lane] = lane_grant[lane];
  end

  top_issue u_issue (
    .spacing_busy       (spacing_busy),
    .verdict_space      (verdict_space),
    .request_space      (request_space),
    .read_fresh         (read_fresh),
    .read_lookup        (read_lookup),
    .result_new         (result_new),
    .locators_available (locators_available),
    .blocking           (blocking),
    .blocking_row       (blocking_row),
    .pending_row_valid  (pending_row_valid),
    .pending_row        (pending_row),
    .primary_id_valid   (primary_id_valid),
    .primary_id         (primary_id),
    .follower_id_valid  (follower_id_valid),
    .follower_id        (follower_id),
    .pending_id_valid   (pending_id_valid),
    .pending_id         (pending_id),
    .free_count         (free_count),
    .entry_released     (entry_released),
    .entry_allocated    (entry_allocated),
    .waiting_lookups    (waiting_lookups),
    .replay_valid       (replay_valid),
    .decrement_valid    (decrement_valid),
    .decrement_row      (decrement_data[63:56]),
    .lane_valid         (lane_valid),
    .lane_row           (lane_row),
    .lane_id            (lane_id),
    .replay_request     (replay_request),
    .decrement_request  (decrement_request),
    .lane_request       (lane_request),
    .decrement_ready    (decrement_ready),
    .lane_ready         (lane_ready),
    .locator_free       (locator_free)
  );

  top_arbiter u_arbiter (
    .clk               (clk),
    .reset             (reset),
    .replay_request    (replay_request),
    .decrement_request (decrement_request),
    .lane_request      (lane_request),
    .decrement_ready   (decrement_ready),
    .lane_ready        (lane_ready),
    .locator_free      (locator_free),
    .replay_grant      (replay_grant),
    .decrement_grant   (decrement_grant),
    .lane_grant        (lane_grant),
    .decrement_pick    (decrement_pick),
    .lane_pick         (lane_pick),
    .issue             (issue)
  );

  assign decrement_take = decrement_grant;

  // ========================================================================
  // Operation into L0
  // ========================================================================
  // Records are widened to one layout: digest, locator, length, context,
  // lane, sequence number and a decrement flag. A decrement carries zeros
  // where the verdict wants them.

  logic [3:0][316:0] lane_operation;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_operation
    assign lane_operation[lane] = {1'b0, lane_record_data[lane][283:256], 32'd0, lane_record_data[lane][255:0]};
  end

  // L0 loads only on an issue. The slot is then free, so a waiting replay
  // is the one granted, and the early picks equal the grants.

  logic [316:0] lane_choice;

  always_comb begin
    lane_choice = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_choice = lane_choice | ({317{lane_pick[lane]}} & lane_operation[lane]);
    end
  end

  always_comb begin
    if (replay_valid) begin
      issue_operation = replay_operation;
    end else if (decrement_pick) begin
      issue_operation = {1'b1, 28'd0, decrement_data};
    end else begin
      issue_operation = lane_choice;
    end
  end

  assign issue_fill     = replay_grant & ~replay_follower;
  assign issue_follower = replay_grant & replay_follower;

endmodule
