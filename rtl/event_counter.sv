// ==========================================================================
// event_counter.sv   32-bit saturating event counter with clear
// ==========================================================================

module event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        increment,
  input  logic        clear,
  output logic [31:0] count
);

  logic        count_clk;
  logic [31:0] count_q;
  logic [31:0] count_d;

  // An event in the clearing cycle is kept
  always_comb begin
    if (reset) begin
      count_d = 32'd0;
    end
    else if (clear) begin
      count_d = {31'd0, increment};
    end
    else if (count_q == 32'hFFFFFFFF) begin
      count_d = count_q;
    end
    else begin
      count_d = count_q + 32'd1;
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (increment | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count_q <= count_d;
  end

  assign count = count_q;

endmodule
