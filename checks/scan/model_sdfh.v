// ==========================================================================
// model_sdfh.v   Scan flop model for SDFH cells, QN output
// ==========================================================================

// The kit model is built on a sequential UDP, which Verilator cannot read.
// This module is copied under every SDFH cell name in use.
module model_sdfh (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
