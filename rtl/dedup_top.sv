// ==========================================================================
// dedup_top.sv   Deduplication engine top level
// ==========================================================================

module dedup_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         wr0_valid,
  output logic         wr0_ready,
  input  logic [127:0] wr0_data,
  input  logic [1:0]   wr0_ctx,
  input  logic         wr0_last,

  input  logic         wr1_valid,
  output logic         wr1_ready,
  input  logic [127:0] wr1_data,
  input  logic [1:0]   wr1_ctx,
  input  logic         wr1_last,

  input  logic         wr2_valid,
  output logic         wr2_ready,
  input  logic [127:0] wr2_data,
  input  logic [1:0]   wr2_ctx,
  input  logic         wr2_last,

  input  logic         wr3_valid,
  output logic         wr3_ready,
  input  logic [127:0] wr3_data,
  input  logic [1:0]   wr3_ctx,
  input  logic         wr3_last,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [287:0] dec_data,

  output logic         vd_valid,
  input  logic         vd_ready,
  output logic [319:0] vd_data,

  output logic         im_req_valid,
  input  logic         im_req_ready,
  output logic [511:0] im_req_data,

  input  logic         im_fill_valid,
  output logic         im_fill_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0] im_fill_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // ========================================================================
  // Resets
  // ========================================================================

  logic core_reset_sync_n;
  logic core_reset;
  logic lane_rst_n;
  logic rows_done;
  logic ring_reset_sync_n;
  logic ring_reset;
  logic lane_ring_rst_n;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  // The lanes stay in reset until the row sweep has ended, so wrN_ready is
  // 0 for the whole start-up.
  always_ff @(posedge clk) begin
    core_reset <= ~core_reset_sync_n;
    lane_rst_n <= core_reset_sync_n & rows_done;
  end

  sync_2ff u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset      <= ~ring_reset_sync_n;
    lane_ring_rst_n <= ring_reset_sync_n;
  end

  // ========================================================================
  // Ring input register
  // ========================================================================

  logic ring_data_q;
  logic ring_frame_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_data_q  <= 1'b0;
      ring_frame_q <= 1'b0;
    end else begin
      ring_data_q  <= ring_in_data;
      ring_frame_q <= ring_in_frame;
    end
  end

  // ========================================================================
  // Lanes
  // ========================================================================

  logic [3:0]        wr_valid;
  logic [3:0]        wr_ready;
  logic [3:0][127:0] wr_data;
  logic [3:0][1:0]   wr_ctx;
  logic [3:0]        wr_last;
  logic [3:0]        fp_valid;
  logic [3:0]        fp_ready;
  logic [3:0][283:0] fp_data;
  logic [4:0]        ring_data;
  logic [4:0]        ring_frame;

  assign wr_valid[0] = wr0_valid;
  assign wr_data[0]  = wr0_data;
  assign wr_ctx[0]   = wr0_ctx;
  assign wr_last[0]  = wr0_last;
  assign wr0_ready   = wr_ready[0];

  assign wr_valid[1] = wr1_valid;
  assign wr_data[1]  = wr1_data;
  assign wr_ctx[1]   = wr1_ctx;
  assign wr_last[1]  = wr1_last;
  assign wr1_ready   = wr_ready[1];

  assign wr_valid[2] = wr2_valid;
  assign wr_data[2]  = wr2_data;
  assign wr_ctx[2]   = wr2_ctx;
  assign wr_last[2]  = wr2_last;
  assign wr2_ready   = wr_ready[2];

  assign wr_valid[3] = wr3_valid;
  assign wr_data[3]  = wr3_data;
  assign wr_ctx[3]   = wr3_ctx;
  assign wr_last[3]  = wr3_last;
  assign wr3_ready   = wr_ready[3];

  assign ring_data[0]  = ring_data_q;
  assign ring_frame[0] = ring_frame_q;

  dedup_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .lane_id        (2'd0),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_data        (wr_data[0]),
    .wr_ctx         (wr_ctx[0]),
    .wr_last        (wr_last[0]),
    .fp_valid       (fp_valid[0]),
    .fp_ready       (fp_ready[0]),
    .fp_data        (fp_data[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_frame  (ring_frame[0]),
    .ring_out_data  (ring_data[1]),
    .ring_out_frame (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dedup_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .lane_id        (2'd1),
    .wr_valid       (wr_valid[1]),
    .wr_ready       (wr_ready[1]),
    .wr_data        (wr_data[1]),
    .wr_ctx         (wr_ctx[1]),
    .wr_last        (wr_last[1]),
    .fp_valid       (fp_valid[1]),
    .fp_ready       (fp_ready[1]),
    .fp_data        (fp_data[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_frame  (ring_frame[1]),
    .ring_out_data  (ring_data[2]),
    .ring_out_frame (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dedup_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .lane_id        (2'd2),
    .wr_valid       (wr_valid[2]),
    .wr_ready       (wr_ready[2]),
    .wr_data        (wr_data[2]),
    .wr_ctx         (wr_ctx[2]),
    .wr_last        (wr_last[2]),
    .fp_valid       (fp_valid[2]),
    .fp_ready       (fp_ready[2]),
    .fp_data        (fp_data[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_frame  (ring_frame[2]),
    .ring_out_data  (ring_data[3]),
    .ring_out_frame (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dedup_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n),
    .lane_id        (2'd3),
    .wr_valid       (wr_valid[3]),
    .wr_ready       (wr_ready[3]),
    .wr_data        (wr_data[3]),
    .wr_ctx         (wr_ctx[3]),
    .wr_last        (wr_last[3]),
    .fp_valid       (fp_valid[3]),
    .fp_ready       (fp_ready[3]),
    .fp_data        (fp_data[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_frame  (ring_frame[3]),
    .ring_out_data  (ring_data[4]),
    .ring_out_frame (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Chains 16 to 19 are stitched by scan insertion
  assign scan_out[19:16] = 4'd0;

  // ========================================================================
  // Start-up
  // ========================================================================

  logic       sweep_active;
  logic [7:0] sweep_row;
  logic       ports_open;
  logic       grant_taken;
  logic       bloom_end_seen;
  logic       two_held;

  top_startup u_startup (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .grant_taken    (grant_taken),
    .bloom_end_seen (bloom_end_seen),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .rows_done      (rows_done),
    .ports_open     (ports_open)
  );

  // ========================================================================
  // Record input registers
  // ========================================================================

  logic [3:0]        lane_record_valid;
  logic [3:0][283:0] lane_record_data;
  logic [3:0]        lane_record_take;
  logic              decrement_valid;
  logic [287:0]      decrement_data;
  logic              decrement_take;

  logic [3:0]        boundary_valid;
  logic [3:0][283:0] boundary_data;
  logic [3:0]        boundary_take;
  logic [3:0]        transport_ready;

  // A lane's record crosses the die from the channel beside the lane to the
  // issue logic in the east strip, so it is registered at both ends to keep
  // that wire out of the issue path
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_port
    top_record_port #(
      .WIDTH (284)
    ) u_lane_port (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .ports_open   (ports_open),
      .in_valid     (fp_valid[lane]),
      .in_ready     (fp_ready[lane]),
      .in_data      (fp_data[lane]),
      .record_valid (boundary_valid[lane]),
      .record_data  (boundary_data[lane]),
      .record_take  (boundary_take[lane])
    );

    assign boundary_take[lane] = boundary_valid[lane] & transport_ready[lane];

    top_record_port #(
      .WIDTH (284)
    ) u_transport (
      .clk          (clk),
      .reset        (core_reset),
      .scan_en      (scan_en),
      .ports_open   (ports_open),
      .in_valid     (boundary_valid[lane]),
      .in_ready     (transport_ready[lane]),
      .in_data      (boundary_data[lane]),
      .record_valid (lane_record_valid[lane]),
      .record_data  (lane_record_data[lane]),
      .record_take  (lane_record_take[lane])
    );
  end

  top_record_port #(
    .WIDTH (288)
  ) u_decrement_port (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .in_valid     (dec_valid),
    .in_ready     (dec_ready),
    .in_data      (dec_data),
    .record_valid (decrement_valid),
    .record_data  (decrement_data),
    .record_take  (decrement_take)
  );

  // ========================================================================
  // Index fills
  // ========================================================================

  logic [3:0]       entry_waiting;
  logic             miss_sent;
  logic [1:0]       miss_tag;
  logic [3:0]       replay_take;
  logic [3:0]       place_full;
  logic [3:0]       place_found;
  logic [3:0][31:0] place_locator;
  logic [3:0][7:0]  place_count;
  logic [3:0]       place_count_big;
  logic             grant_valid;
  logic [31:0]      grant_first;
  logic [31:0]      grant_count;
  logic             bloom_row_valid;
  logic [63:0]      bloom_row_word;
  logic [7:0]       bloom_row_index;
  logic [1:0]       bloom_row_partition;
  logic             fill_error;

  top_fill_buffer u_fill_buffer (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .rows_done           (rows_done),
    .im_fill_valid       (im_fill_valid),
    .im_fill_ready       (im_fill_ready),
    .fill_type           (im_fill_data[511:508]),
    .fill_fields         (im_fill_data[95:0]),
    .entry_waiting       (entry_waiting),
    .miss_sent           (miss_sent),
    .miss_tag            (miss_tag),
    .replay_take         (replay_take),
    .place_full          (place_full),
    .place_found         (place_found),
    .place_locator       (place_locator),
    .place_count         (place_count),
    .place_count_big     (place_count_big),
    .grant_valid         (grant_valid),
    .grant_first         (grant_first),
    .grant_count         (grant_count),
    .bloom_row_valid     (bloom_row_valid),
    .bloom_row_word      (bloom_row_word),
    .bloom_row_index     (bloom_row_index),
    .bloom_row_partition (bloom_row_partition),
    .bloom_end_seen      (bloom_end_seen),
    .fill_error          (fill_error)
  );

  // ========================================================================
  // Locator ranges
  // ========================================================================

  logic        locator_take;
  logic [31:0] locator;
  logic [3:0]  locators_available;
  logic        range_wanted;
  logic        range_sent;

  top_locator u_locator (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_first  (grant_first),
    .grant_count  (grant_count),
    .grant_taken  (grant_taken),
    .take         (locator_take),
    .locator      (locator),
    .available    (locators_available),
    .two_held     (two_held),
    .range_wanted (range_wanted),
    .range_sent   (range_sent)
  );

  // ========================================================================
  // Lookup pipeline
  // ========================================================================

  logic         verdict_push;
  logic [319:0] verdict_push_data;
  logic         verdict_cancel;
  logic [1:0]   verdict_claims_free;
  logic         verdict_space;
  logic         request_push;
  logic [295:0] request_push_data;
  logic         request_cancel;
  logic [2:0]   request_claims_free;
  logic         request_space;
  logic         issue;

  assign verdict_space = (verdict_claims_free != 2'd0);
  assign request_space = (request_claims_free != 3'd0);

  top_lookup u_lookup (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .bloom_row_valid     (bloom_row_valid),
    .bloom_row_partition (bloom_row_partition),
    .bloom_row_index     (bloom_row_index),
    .bloom_row_word      (bloom_row_word),
    .lane_record_valid   (lane_record_valid),
    .lane_record_data    (lane_record_data),
    .lane_record_take    (lane_record_take),
    .decrement_valid     (decrement_valid),
    .decrement_data      (decrement_data),
    .decrement_take      (decrement_take),
    .outstanding         (entry_waiting),
    .replay_take         (replay_take),
    .place_full          (place_full),
    .place_found         (place_found),
    .place_locator       (place_locator),
    .place_count         (place_count),
    .place_count_big     (place_count_big),
    .locator             (locator),
    .locators_available  (locators_available),
    .locator_take        (locator_take),
    .verdict_space       (verdict_space),
    .verdict_push        (verdict_push),
    .verdict_push_data   (verdict_push_data),
    .verdict_cancel      (verdict_cancel),
    .request_space       (request_space),
    .request_push        (request_push),
    .request_push_data   (request_push_data),
    .request_cancel      (request_cancel),
    .issue               (issue)
  );

  // ========================================================================
  // Verdict queue, head is the vd pin register
  // ========================================================================

  top_queue #(
    .WIDTH (320),
    .DEPTH (3)
  ) u_verdict_queue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .reserve_count ({1'b0, issue}),
    .cancel        (verdict_cancel),
    .push          (verdict_push),
    .push_data     (verdict_push_data),
    .claims_free   (verdict_claims_free),
    .out_valid     (vd_valid),
    .out_ready     (vd_ready),
    .out_data      (vd_data)
  );

  // ========================================================================
  // Request queue, head is the im_req pin register
  // ========================================================================

  // A RANGE request takes the push port in a cycle without an update or
  // miss, and only while a claim is left over for an issue in the same cycle.
  logic         queue_push;
  logic [295:0] queue_push_data;
  logic [295:0] request_head;

  assign range_sent      = rows_done & range_wanted & ~request_push & (request_claims_free >= 3'd2);
  assign queue_push      = request_push | range_sent;
  assign queue_push_data = request_push ? request_push_data : {4'd3, 292'd0};

  top_queue #(
    .WIDTH (296),
    .DEPTH (4)
  ) u_request_queue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .reserve_count (2'(issue) + 2'(range_sent)),
    .cancel        (request_cancel),
    .push          (queue_push),
    .push_data     (queue_push_data),
    .claims_free   (request_claims_free),
    .out_valid     (im_req_valid),
    .out_ready     (im_req_ready),
    .out_data      (request_head)
  );

  assign im_req_data = {request_head[295:292], 216'd0, request_head[291:0]};

  // ========================================================================
  // Ring registers
  // ========================================================================

  logic [3:0] status;
  logic       verdict_sent;

  assign status = {ports_open, bloom_end_seen, two_held, rows_done};

  // Transfers are counted a cycle late, which keeps the ready pins off the
  // counters' clock-gate enables. The fill buffer takes the MISS transfer
  // and its tag from here as well.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      verdict_sent <= 1'b0;
      miss_sent    <= 1'b0;
      miss_tag     <= 2'd0;
    end else begin
      verdict_sent <= vd_valid & vd_ready;
      miss_sent    <= im_req_valid & im_req_ready & (request_head[295:292] == 4'd1);
      miss_tag     <= request_head[257:256];
    end
  end

  top_ring_registers u_ring_registers (
    .clk            (clk),
    .reset          (core_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .scan_en        (scan_en),
    .ring_in_data   (ring_data[4]),
    .ring_in_frame  (ring_frame[4]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .status         (status),
    .verdict_sent   (verdict_sent),
    .miss_sent      (miss_sent),
    .fill_error     (fill_error)
  );

endmodule
