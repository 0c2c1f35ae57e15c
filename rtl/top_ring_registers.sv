// ==========================================================================
// top_ring_registers.sv   Ring node 4, status and event counters
// ==========================================================================

module top_ring_registers (
  input  logic       clk,
  input  logic       reset,
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       scan_en,

  input  logic       ring_in_data,
  input  logic       ring_in_frame,
  output logic       ring_out_data,
  output logic       ring_out_frame,

  input  logic [3:0] status,
  input  logic       verdict_sent,
  input  logic       miss_sent,
  input  logic       fill_error
);

  localparam int REGISTER_STATUS      = 0;
  localparam int REGISTER_VERDICTS    = 1;
  localparam int REGISTER_MISSES      = 2;
  localparam int REGISTER_FILL_ERRORS = 3;

  // ========================================================================
  // Node
  // ========================================================================

  logic        register_request;
  logic        register_write;
  logic [3:0]  register_number;
  logic        register_ack;
  logic [31:0] register_read_data;

  ring_node #(
    .REGISTERS (4)
  ) u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .node               (3'd4),
    .ring_in_data       (ring_in_data),
    .ring_in_frame      (ring_in_frame),
    .ring_out_data      (ring_out_data),
    .ring_out_frame     (ring_out_frame),
    .clk                (clk),
    .reset              (reset),
    .register_request   (register_request),
    .register_write     (register_write),
    .register_number    (register_number),
    .register_ack       (register_ack),
    .register_read_data (register_read_data),
    .scan_en            (scan_en)
  );

  // ========================================================================
  // Counters
  // ========================================================================

  logic        clear_verdicts;
  logic        clear_misses;
  logic        clear_fill_errors;
  logic [31:0] verdicts_count;
  logic [31:0] misses_count;
  logic [31:0] fill_errors_count;

  assign clear_verdicts    = register_request & register_write & (register_number == 4'(REGISTER_VERDICTS));
  assign clear_misses      = register_request & register_write & (register_number == 4'(REGISTER_MISSES));
  assign clear_fill_errors = register_request & register_write & (register_number == 4'(REGISTER_FILL_ERRORS));

  event_counter u_verdicts_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (verdict_sent),
    .clear     (clear_verdicts),
    .count     (verdicts_count)
  );

  event_counter u_misses_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (miss_sent),
    .clear     (clear_misses),
    .count     (misses_count)
  );

  event_counter u_fill_errors_counter (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (fill_error),
    .clear     (clear_fill_errors),
    .count     (fill_errors_count)
  );

  // ========================================================================
  // Read reply
  // ========================================================================

  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      register_ack <= 1'b0;
    end else begin
      register_ack <= register_request;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (register_request),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (register_number)
      4'(REGISTER_STATUS):      register_read_data <= {28'd0, status};
      4'(REGISTER_VERDICTS):    register_read_data <= verdicts_count;
      4'(REGISTER_MISSES):      register_read_data <= misses_count;
      4'(REGISTER_FILL_ERRORS): register_read_data <= fill_errors_count;
      default:                  register_read_data <= 32'd0;
    endcase
  end

endmodule
