// ==========================================================================
// sram_256x64.sv   256 x 64 single-port SRAM wrapper
// ==========================================================================

module sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic macro_ce;
  logic macro_we;
  logic macro_clk;

  // Enables held low in test mode, so scan shift cannot touch the array
  assign macro_ce = ce & ~test_mode;
  assign macro_we = we & ~test_mode;

  // An idle macro gets no clock edge
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
