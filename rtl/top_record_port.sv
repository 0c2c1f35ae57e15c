// ==========================================================================
// top_record_port.sv   One-record input register with registered ready
// ==========================================================================

module top_record_port #(
  parameter int WIDTH = 284
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             ports_open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             record_valid,
  output logic [WIDTH-1:0] record_data,
  input  logic             record_take
);

  logic accept;
  logic record_clk;
  logic valid_next;

  assign accept     = in_valid & in_ready;
  assign valid_next = (record_valid & ~record_take) | accept;

  // Valid and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      record_valid <= valid_next;
      in_ready     <= ports_open & ~valid_next;
    end
  end

  // Record
  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= in_data;
  end

endmodule
