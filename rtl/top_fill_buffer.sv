// ==========================================================================
// top_fill_buffer.sv   Index fill pin registers and fill places
// ==========================================================================

module top_fill_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             rows_done,

  input  logic             im_fill_valid,
  output logic             im_fill_ready,
  input  logic [3:0]       fill_type,
  input  logic [95:0]      fill_fields,

  input  logic [3:0]       entry_waiting,
  input  logic             miss_sent,
  input  logic [1:0]       miss_tag,
  input  logic [3:0]       replay_take,
  output logic [3:0]       place_full,
  output logic [3:0]       place_found,
  output logic [3:0][31:0] place_locator,
  output logic [3:0][7:0]  place_count,
  output logic [3:0]       place_count_big,

  output logic             grant_valid,
  output logic [31:0]      grant_first,
  output logic [31:0]      grant_count,

  output logic             bloom_row_valid,
  output logic [63:0]      bloom_row_word,
  output logic [7:0]       bloom_row_index,
  output logic [1:0]       bloom_row_partition,
  output logic             bloom_end_seen,

  output logic             fill_error
);

  localparam logic [3:0] TYPE_FILL      = 4'd1;
  localparam logic [3:0] TYPE_GRANT     = 4'd2;
  localparam logic [3:0] TYPE_BLOOM_ROW = 4'd3;
  localparam logic [3:0] TYPE_BLOOM_END = 4'd4;

  // ========================================================================
  // Pin registers
  // ========================================================================

  logic        transfer;
  logic        pin_valid;
  logic [3:0]  pin_type;
  logic [95:0] pin_fields;
  logic        pin_clk;

  assign transfer = im_fill_valid & im_fill_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= transfer;
    end
  end

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_type   <= fill_type;
    pin_fields <= fill_fields;
  end

  // ========================================================================
  // Decode
  // ========================================================================
  // The decode runs one cycle after the transfer. A FILL is taken only if its
  // tag was outstanding at the transfer and still is, so a FILL at the edge
  // that transfers its MISS, or at the edge whose replay empties its place,
  // is still counted as an error.

  logic [1:0] fill_tag;
  logic [3:0] outstanding;
  logic [3:0] outstanding_last;
  logic       is_fill;
  logic       fill_ok;
  logic       other_load;
  logic       end_load;
  logic       error_next;
  logic [3:0] place_load;

  assign fill_tag = pin_fields[1:0];

  assign is_fill    = pin_valid & (pin_type == TYPE_FILL);
  assign fill_ok    = is_fill & outstanding_last[fill_tag] & outstanding[fill_tag] & ~place_full[fill_tag];
  assign end_load   = pin_valid & (pin_type == TYPE_BLOOM_END);
  assign other_load = pin_valid & ((pin_type == TYPE_GRANT) | ((pin_type == TYPE_BLOOM_ROW) & ~bloom_end_seen));
  assign error_next = (is_fill & ~fill_ok) | (pin_valid & ~is_fill & ~other_load & ~end_load);

  for (genvar tag = 0; tag < 4; tag++) begin : g_decode
    assign place_load[tag] = fill_ok & (fill_tag == 2'(tag));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      im_fill_ready    <= 1'b0;
      outstanding_last <= 4'd0;
      bloom_end_seen   <= 1'b0;
      fill_error       <= 1'b0;
    end else begin
      im_fill_ready    <= rows_done;
      outstanding_last <= outstanding;
      bloom_end_seen   <= bloom_end_seen | end_load;
      fill_error       <= error_next;
    end
  end

  // ========================================================================
  // Outstanding tags
  // ========================================================================
  // A miss-table entry waits for its FILL from the edge that lists it, but
  // its tag is outstanding only once its MISS has left on im_req. The
  // transfer arrives here a cycle late through miss_sent, so the tag counts
  // as outstanding in that cycle as well.

  logic [3:0] requested;
  logic [3:0] sent_now;

  for (genvar tag = 0; tag < 4; tag++) begin : g_outstanding
    assign sent_now[tag]    = miss_sent & (miss_tag == 2'(tag));
    assign outstanding[tag] = entry_waiting[tag] & (requested[tag] | sent_now[tag]);

    always_ff @(posedge clk) begin
      if (reset) begin
        requested[tag] <= 1'b0;
      end else if (place_load[tag]) begin
        requested[tag] <= 1'b0;
      end else if (sent_now[tag]) begin
        requested[tag] <= 1'b1;
      end
    end
  end

  // ========================================================================
  // Fill places, one per miss-table entry
  // ========================================================================

  logic [7:0] count_saturated;
  logic       count_big;

  assign count_big       = (pin_fields[95:72] != 24'd0);
  assign count_saturated = count_big ? 8'd255 : pin_fields[71:64];

  for (genvar tag = 0; tag < 4; tag++) begin : g_place
    logic        place_clk;
    logic        found;
    logic [31:0] locator;
    logic [7:0]  count;
    logic        big;

    always_ff @(posedge clk) begin
      if (reset) begin
        place_full[tag] <= 1'b0;
      end else if (place_load[tag]) begin
        place_full[tag] <= 1'b1;
      end else if (replay_take[tag]) begin
        place_full[tag] <= 1'b0;
      end
    end

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load[tag]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      found   <= pin_fields[4];
      locator <= pin_fields[63:32];
      count   <= count_saturated;
      big     <= count_big;
    end

    assign place_found[tag]     = found;
    assign place_locator[tag]   = locator;
    assign place_count[tag]     = count;
    assign place_count_big[tag] = big;
  end

  // ========================================================================
  // Grant and bloom row place
  // ========================================================================
  // The pin registers and this place are emptied in the cycle after they are
  // loaded, so im_fill_ready never has to fall after start-up.

  logic        other_valid;
  logic        other_is_grant;
  logic [73:0] other_fields;
  logic        other_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      other_valid <= 1'b0;
    end else begin
      other_valid <= other_load;
    end
  end

  clock_gate u_other_gate (
    .clk         (clk),
    .enable      (other_load),
    .test_enable (scan_en),
    .gated_clk   (other_clk)
  );

  always_ff @(posedge other_clk) begin
    other_is_grant <= (pin_type == TYPE_GRANT);
    other_fields   <= pin_fields[73:0];
  end

  assign grant_valid         = other_valid & other_is_grant;
  assign grant_first         = other_fields[31:0];
  assign grant_count         = other_fields[63:32];
  assign bloom_row_valid     = other_valid & ~other_is_grant;
  assign bloom_row_word      = other_fields[63:0];
  assign bloom_row_index     = other_fields[71:64];
  assign bloom_row_partition = other_fields[73:72];

endmodule
