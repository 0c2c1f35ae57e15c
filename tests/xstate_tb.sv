// ==========================================================================
// xstate_tb.sv   Four-state reset check of dedup_top
// ==========================================================================

`timescale 1ns/1ps

module xstate_tb;

  // ========================================================================
  // Clocks, resets and inputs
  // ========================================================================

  reg clk      = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n    = 1'b0;
  reg ring_rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  initial begin
    #3.337;
    forever #5.0 ring_clk = ~ring_clk;
  end

  reg          wr_valid = 1'b0;
  reg [127:0]  wr_data  = 128'h0;
  reg [1:0]    wr_ctx   = 2'd0;
  reg          wr_last  = 1'b0;
  reg          dec_valid = 1'b0;
  reg [287:0]  dec_data  = 288'h0;
  reg          vd_ready  = 1'b1;
  reg          im_req_ready  = 1'b1;
  reg          im_fill_valid = 1'b0;
  reg [511:0]  im_fill_data  = 512'h0;
  reg          ring_in_data  = 1'b0;
  reg          ring_in_frame = 1'b0;

  wire         wr0_ready;
  wire         wr1_ready;
  wire         wr2_ready;
  wire         wr3_ready;
  wire         dec_ready;
  wire         vd_valid;
  wire [319:0] vd_data;
  wire         im_req_valid;
  wire [511:0] im_req_data;
  wire         im_fill_ready;
  wire         ring_out_data;
  wire         ring_out_frame;
  wire [19:0]  scan_out;

  dedup_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr0_valid      (wr_valid),
    .wr0_ready      (wr0_ready),
    .wr0_data       (wr_data),
    .wr0_ctx        (wr_ctx),
    .wr0_last       (wr_last),
    .wr1_valid      (1'b0),
    .wr1_ready      (wr1_ready),
    .wr1_data       (128'h0),
    .wr1_ctx        (2'd0),
    .wr1_last       (1'b0),
    .wr2_valid      (1'b0),
    .wr2_ready      (wr2_ready),
    .wr2_data       (128'h0),
    .wr2_ctx        (2'd0),
    .wr2_last       (1'b0),
    .wr3_valid      (1'b0),
    .wr3_ready      (wr3_ready),
    .wr3_data       (128'h0),
    .wr3_ctx        (2'd0),
    .wr3_last       (1'b0),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .vd_valid       (vd_valid),
    .vd_ready       (vd_ready),
    .vd_data        (vd_data),
    .im_req_valid   (im_req_valid),
    .im_req_ready   (im_req_ready),
    .im_req_data    (im_req_data),
    .im_fill_valid  (im_fill_valid),
    .im_fill_ready  (im_fill_ready),
    .im_fill_data   (im_fill_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Control outputs
  // ========================================================================

  integer failures       = 0;
  integer core_low       = 0;
  integer ring_low       = 0;
  reg     core_acted     = 1'b0;
  reg     ring_acted     = 1'b0;

  wire [7:0] clk_controls = {wr0_ready, wr1_ready, wr2_ready, wr3_ready,
                             dec_ready, vd_valid, im_req_valid, im_fill_ready};

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low = core_low + 1;
      if (core_low >= 8)
        core_acted = 1'b1;
    end
    if (core_acted && ^clk_controls === 1'bx) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XSTATE at %0t: wr_ready %b dec_ready %b vd_valid %b im_req_valid %b im_fill_ready %b",
                 $time, clk_controls[7:4], dec_ready, vd_valid, im_req_valid, im_fill_ready);
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low = ring_low + 1;
      if (ring_low >= 6)
        ring_acted = 1'b1;
    end
    if (ring_acted && ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1) begin
      failures = failures + 1;
      if (failures <= 10)
        $display("XSTATE at %0t: ring_out_frame %b", $time, ring_out_frame);
    end
  end

  // ========================================================================
  // Index manager: two GRANTs and a BLOOM_END
  // ========================================================================

  integer ranges       = 0;
  integer grants_sent  = 0;
  reg     end_sent     = 1'b0;
  reg     miss_pending = 1'b0;
  reg [1:0] miss_tag   = 2'd0;

  always @(posedge clk) begin
    if (rst_n && im_req_valid === 1'b1 && im_req_ready) begin
      if (im_req_data[511:508] == 4'd3)
        ranges = ranges + 1;
      if (im_req_data[511:508] == 4'd1) begin
        miss_pending = 1'b1;
        miss_tag     = im_req_data[257:256];
      end
    end
    if (rst_n && im_fill_valid && im_fill_ready === 1'b1) begin
      if (im_fill_data[511:508] == 4'd4)
        end_sent = 1'b1;
      else if (im_fill_data[511:508] == 4'd1)
        miss_pending = 1'b0;
      else
        grants_sent = grants_sent + 1;
      im_fill_valid <= 1'b0;
    end
  end

  // BLOOM_END first, then GRANTs, and a FILL with found = 0 for a MISS
  always @(negedge clk) begin
    if (rst_n && !im_fill_valid) begin
      if (!end_sent) begin
        im_fill_data  <= {4'd4, 508'h0};
        im_fill_valid <= 1'b1;
      end
      else if (grants_sent < ranges) begin
        im_fill_data  <= {4'd2, 444'h0, 32'd16, 32'h100 + 32'd16 * grants_sent};
        im_fill_valid <= 1'b1;
      end
      else if (miss_pending) begin
        im_fill_data  <= {4'd1, 506'h0, miss_tag};
        im_fill_valid <= 1'b1;
      end
    end
  end

  // ========================================================================
  // Sequence
  // ========================================================================

  integer waited;

  initial begin
    repeat (60) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;

    waited = 0;
    while (dec_ready !== 1'b1 && waited < 5000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (dec_ready !== 1'b1) begin
      $display("XSTATE start-up did not finish: dec_ready %b im_fill_ready %b, %0d RANGE requests",
               dec_ready, im_fill_ready, ranges);
      failures = failures + 1;
    end

    // One decrement through the pipeline
    dec_data  <= {32'h0000_0123, 256'h5A5A_0000_1111_2222_3333_4444_5555_6666_7777_8888_9999_AAAA_BBBB_CCCC_DDDD_EEEE};
    dec_valid <= 1'b1;
    @(posedge clk);
    while (dec_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    dec_valid <= 1'b0;
    waited = 0;
    while (vd_valid !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (vd_valid !== 1'b1) begin
      $display("XSTATE no verdict for the decrement: vd_valid %b", vd_valid);
      failures = failures + 1;
    end
    repeat (200) @(negedge clk);

    if (failures == 0)
      $display("XSTATE PASS");
    else
      $display("XSTATE FAIL: %0d problems", failures);
    $finish;
  end

endmodule
