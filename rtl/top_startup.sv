// ==========================================================================
// top_startup.sv   Start-up sweep of cache and bloom, port opening
// ==========================================================================

module top_startup (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       grant_taken,
  input  logic       bloom_end_seen,

  output logic       sweep_active,
  output logic [7:0] sweep_row,
  output logic       rows_done,
  output logic       ports_open
);

  // ========================================================================
  // Row sweep
  // ========================================================================

  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_active | reset),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_row <= 8'd0;
    end else begin
      sweep_row <= sweep_row + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      rows_done    <= 1'b0;
    end else if (sweep_active && sweep_row == 8'd255) begin
      sweep_active <= 1'b0;
      rows_done    <= 1'b1;
    end
  end

  // ========================================================================
  // Grants and port opening
  // ========================================================================

  logic [1:0] grants;

  always_ff @(posedge clk) begin
    if (reset) begin
      grants <= 2'd0;
    end else if (grant_taken && grants != 2'd2) begin
      grants <= grants + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ports_open <= 1'b0;
    end else if (rows_done && grants == 2'd2 && bloom_end_seen) begin
      ports_open <= 1'b1;
    end
  end

endmodule
