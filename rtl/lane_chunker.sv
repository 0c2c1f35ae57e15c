// ==========================================================================
// lane_chunker.sv   Gear hash chunk boundary detection
// ==========================================================================

module lane_chunker (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       advance,
  input  logic       in_valid,
  input  logic [7:0] in_byte,
  input  logic       in_last,

  output logic       out_valid,
  output logic [7:0] out_byte,
  output logic       out_cut
);

  // Bits above 49 never reach a mask bit, because the hash only moves bits
  // upwards, so they are not kept. Bit 49 is needed only in the new value.
  localparam int          HASH_BITS   = 50;
  localparam logic [49:0] STRICT_MASK = 50'h3590703530000;
  localparam logic [49:0] LOOSE_MASK  = 50'h0D90003530000;

  // ========================================================================
  // Table lookup stage
  // ========================================================================

  logic [63:0]          gear_value;
  logic [HASH_BITS-1:0] gear_q;
  logic [7:0]           lookup_byte_q;
  logic                 lookup_last_q;
  logic                 lookup_valid_q;

  lane_gear_table u_gear_table (
    .byte_value (in_byte),
    .gear       (gear_value)
  );

  // ========================================================================
  // Hash stage
  // ========================================================================

  logic [HASH_BITS-2:0] hash_q;
  logic [HASH_BITS-1:0] hash_next;
  logic [14:0]          count_q;
  logic                 above_minimum_q;
  logic                 above_average_q;
  logic                 at_maximum_q;
  logic                 out_valid_q;
  logic [7:0]           out_byte_q;
  logic                 out_cut_q;
  logic                 strict_zero;
  logic                 loose_zero;
  logic                 cut;

  assign hash_next   = {hash_q, 1'b0} + gear_q;
  assign strict_zero = (hash_next & STRICT_MASK) == '0;
  assign loose_zero  = (hash_next & LOOSE_MASK) == '0;

  // The flags describe the byte in this stage, whose position in the chunk
  // is count_q + 1
  assign cut = lookup_last_q
             | at_maximum_q
             | (above_minimum_q & ~above_average_q & strict_zero)
             | (above_average_q & loose_zero);

  // ========================================================================
  // Pipeline registers
  // ========================================================================

  logic pipeline_clk;
  logic pipeline_enable;

  assign pipeline_enable = (advance & (in_valid | lookup_valid_q | out_valid_q)) | reset;

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    gear_q        <= gear_value[HASH_BITS-1:0];
    lookup_byte_q <= in_byte;
    lookup_last_q <= in_last;
    out_byte_q    <= lookup_byte_q;
    out_cut_q     <= cut;

    if (reset) begin
      lookup_valid_q  <= 1'b0;
      out_valid_q     <= 1'b0;
      hash_q          <= '0;
      count_q         <= 15'd0;
      above_minimum_q <= 1'b0;
      above_average_q <= 1'b0;
      at_maximum_q    <= 1'b0;
    end
    else begin
      lookup_valid_q <= in_valid;
      out_valid_q    <= lookup_valid_q;

      // The hash starts again from 0 at each stream
      if (lookup_valid_q) begin
        hash_q          <= lookup_last_q ? '0 : hash_next[HASH_BITS-2:0];
        count_q         <= cut ? 15'd0 : count_q + 15'd1;
        above_minimum_q <= ~cut & (above_minimum_q | (count_q == 15'd2046));
        above_average_q <= ~cut & (above_average_q | (count_q == 15'd8190));
        at_maximum_q    <= ~cut & (count_q == 15'd32766);
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_byte  = out_byte_q;
  assign out_cut   = out_cut_q;

endmodule
