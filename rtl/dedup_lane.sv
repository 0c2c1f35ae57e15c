// ==========================================================================
// dedup_lane.sv   Lane partition, chunking and fingerprinting
// ==========================================================================

module dedup_lane #(
  parameter int CONTEXTS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [1:0]   lane_id,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [1:0]   wr_ctx,
  input  logic         wr_last,

  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [283:0] fp_data,

  input  logic         ring_in_data,
  input  logic         ring_in_frame,
  output logic         ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ========================================================================
  // Resets
  // ========================================================================

  logic reset;
  logic ring_reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
  end

  // ========================================================================
  // Ingress
  // ========================================================================

  logic         head_valid;
  logic [1:0]   head_context;
  logic         head_last;
  logic [127:0] head_data;
  logic         head_pop;
  logic         beat_accepted;
  logic         beat_dropped;

  lane_ingress #(
    .CONTEXTS (CONTEXTS)
  ) u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_ctx        (wr_ctx),
    .wr_last       (wr_last),
    .head_valid    (head_valid),
    .head_context  (head_context),
    .head_last     (head_last),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .beat_accepted (beat_accepted),
    .beat_dropped  (beat_dropped)
  );

  // ========================================================================
  // Contexts
  // ========================================================================

  logic [CONTEXTS-1:0]        write_grant;
  logic [CONTEXTS-1:0]        record_valid;
  logic [CONTEXTS-1:0][255:0] record_digest;
  logic [CONTEXTS-1:0][15:0]  record_length;
  logic [CONTEXTS-1:0]        record_grant;

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
    lane_context u_context (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .head_valid    (head_valid & (head_context == 2'(context_index))),
      .head_last     (head_last),
      .head_data     (head_data),
      .write_grant   (write_grant[context_index]),
      .record_valid  (record_valid[context_index]),
      .record_digest (record_digest[context_index]),
      .record_length (record_length[context_index]),
      .record_taken  (record_grant[context_index])
    );
  end

  assign head_pop = |write_grant;

  // ========================================================================
  // Egress
  // ========================================================================

  logic record_sent;

  lane_egress #(
    .CONTEXTS (CONTEXTS)
  ) u_egress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .lane_id       (lane_id),
    .record_valid  (record_valid),
    .record_digest (record_digest),
    .record_length (record_length),
    .record_grant  (record_grant),
    .fp_valid      (fp_valid),
    .fp_ready      (fp_ready),
    .fp_data       (fp_data),
    .record_sent   (record_sent)
  );

  // ========================================================================
  // Ring registers
  // ========================================================================

  localparam int REGISTER_CHUNKS  = 0;
  localparam int REGISTER_DROPPED = 1;
  localparam int REGISTER_BEATS   = 2;

  logic        register_request;
  logic        register_write;
  logic [3:0]  register_number;
  logic        register_ack_q;
  logic [31:0] register_read_data_q;
  logic [31:0] chunks_count;
  logic [31:0] dropped_count;
  logic [31:0] beats_count;
  logic        clear_chunks;
  logic        clear_dropped;
  logic        clear_beats;

  ring_node #(
    .REGISTERS (3)
  ) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .node               ({1'b0, lane_id}),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clk                (clk),
    .reset              (reset),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_number    (register_number),
    .register_ack       (register_ack_q),
    .register_read_data (register_read_data_q),
    .scan_en            (scan_en)
  );

  assign clear_chunks  = register_request & register_write & (register_number == 4'(REGISTER_CHUNKS));
  assign clear_dropped = register_request & register_write & (register_number == 4'(REGISTER_DROPPED));
  assign clear_beats   = register_request & register_write & (register_number == 4'(REGISTER_BEATS));

  event_counter u_chunks_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (record_sent),
    .clear     (clear_chunks),
    .count     (chunks_count)
  );

  event_counter u_dropped_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (beat_dropped),
    .clear     (clear_dropped),
    .count     (dropped_count)
  );

  event_counter u_beats_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (beat_accepted),
    .clear     (clear_beats),
    .count     (beats_count)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      register_ack_q <= 1'b0;
    end
    else begin
      register_ack_q <= register_request;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (register_request),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (register_number)
      4'(REGISTER_CHUNKS):  register_read_data_q <= chunks_count;
      4'(REGISTER_DROPPED): register_read_data_q <= dropped_count;
      4'(REGISTER_BEATS):   register_read_data_q <= beats_count;
      default:              register_read_data_q <= 32'h00000000;
    endcase
  end

  // ========================================================================
  // Scan
  // ========================================================================

  // Chains are stitched by the flow, so the outputs stand at 0 until then
  assign scan_out = 4'b0000;

endmodule
