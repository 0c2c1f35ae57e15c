// ==========================================================================
// model_icg.v   Clock gate model for ICG cells
// ==========================================================================

// The kit model is built on a latch UDP, which Verilator cannot read.
// This module is copied under every ICG cell name in use.
module model_icg (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
