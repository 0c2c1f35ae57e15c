// ==========================================================================
// fakeram_formal.sv   SRAM macro models for the lookup miter
// ==========================================================================

// Contents start as the start-up sweep leaves them, equal in both copies.
// The read port holds its value when idle instead of going to X, because
// an X would become two unrelated free values in the two copies.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  initial begin
    for (int row = 0; row < 256; row++) begin
      mem[row] = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
