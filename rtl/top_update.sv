// ==========================================================================
// top_update.sv   L3 count update, entry insert and bloom set
// ==========================================================================

module top_update (
  input  logic [511:0]     row,
  input  logic [3:0][63:0] bloom_word,
  input  logic [3:0][5:0]  bloom_bit,
  input  logic [23:0]      tag,

  input  logic [7:0]       target,
  input  logic             write_row,
  input  logic             write_bloom,
  input  logic [2:0]       count_mode,
  input  logic [7:0]       count_base,
  input  logic [31:0]      entry_locator,
  input  logic             use_range_locator,
  input  logic [31:0]      range_locator,

  output logic [511:0]     row_next,
  output logic [3:0][63:0] bloom_next
);

  localparam logic [2:0] MODE_ONE       = 3'd1;
  localparam logic [2:0] MODE_INCREMENT = 3'd2;
  localparam logic [2:0] MODE_DECREMENT = 3'd3;
  localparam logic [2:0] MODE_ZERO      = 3'd4;

  // New count, held at 255
  logic [7:0] count;

  always_comb begin
    case (count_mode)
      MODE_ONE:       count = 8'd1;
      MODE_INCREMENT: count = (count_base == 8'd255) ? 8'd255 : count_base + 8'd1;
      MODE_DECREMENT: count = count_base - 8'd1;
      MODE_ZERO:      count = 8'd0;
      default:        count = count_base;
    endcase
  end

  // New entry into the target place
  logic [63:0] entry;

  assign entry = {count, use_range_locator ? range_locator : entry_locator, tag};

  for (genvar place = 0; place < 8; place++) begin : g_place
    assign row_next[64*place +: 64] = (write_row && target[place]) ? entry : row[64*place +: 64];
  end

  // Bloom bits of a new chunk
  for (genvar partition = 0; partition < 4; partition++) begin : g_bloom
    logic [63:0] mask;

    assign mask = 64'd1 << bloom_bit[partition];

    assign bloom_next[partition] = write_bloom ? (bloom_word[partition] | mask) : bloom_word[partition];
  end

endmodule
