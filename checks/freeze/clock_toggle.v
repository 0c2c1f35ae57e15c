// ==========================================================================
// clock_toggle.v   Formal clock, one edge every second step
// ==========================================================================

module clock_toggle (output reg clk);
  initial clk = 1'b0;
  always @($global_clock) clk <= !clk;
endmodule
