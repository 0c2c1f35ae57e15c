// ==========================================================================
// icg_ungated.sv   Clock gate as a wire, single-step miters only
// ==========================================================================

// Gated registers then load every step. Use only where their values are
// checked in the first step alone.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
