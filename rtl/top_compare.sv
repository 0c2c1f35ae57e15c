// ==========================================================================
// top_compare.sv   L2 tag compare, bloom test and outcome
// ==========================================================================

module top_compare (
  input  logic             is_lookup,
  input  logic             pass_fill,
  input  logic             behind_miss,
  input  logic [23:0]      tag,
  input  logic [31:0]      op_locator,
  input  logic [3:0][5:0]  bloom_bit,
  input  logic [511:0]     row,
  input  logic [3:0][63:0] bloom_word,

  input  logic             fill_found,
  input  logic             fill_same_locator,
  input  logic [31:0]      fill_locator,
  input  logic [7:0]       fill_count,
  input  logic             fill_count_big,

  output logic             commit,
  output logic             miss,
  output logic             held,
  output logic [3:0]       code,
  output logic             write_row,
  output logic             write_bloom,
  output logic [7:0]       target,
  output logic [2:0]       count_mode,
  output logic [7:0]       count_base,
  output logic [31:0]      entry_locator
);

  localparam logic [3:0] CODE_NEW         = 4'd1;
  localparam logic [3:0] CODE_DUPLICATE   = 4'd2;
  localparam logic [3:0] CODE_DECREMENTED = 4'd3;
  localparam logic [3:0] CODE_FREED       = 4'd4;
  localparam logic [3:0] CODE_NOT_FOUND   = 4'd5;

  localparam logic [2:0] MODE_KEEP      = 3'd0;
  localparam logic [2:0] MODE_ONE       = 3'd1;
  localparam logic [2:0] MODE_INCREMENT = 3'd2;
  localparam logic [2:0] MODE_DECREMENT = 3'd3;
  localparam logic [2:0] MODE_ZERO      = 3'd4;

  // ========================================================================
  // Entries
  // ========================================================================

  logic [7:0][7:0]  entry_count;
  logic [7:0][31:0] entry_locator_field;
  logic [7:0][23:0] entry_tag;
  logic [7:0]       match;
  logic [7:0]       locator_equal;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_tag[entry]           = row[64*entry +: 24];
    assign entry_locator_field[entry] = row[64*entry + 24 +: 32];
    assign entry_count[entry]         = row[64*entry + 56 +: 8];
    assign match[entry]               = (entry_count[entry] != 8'd0) & (entry_tag[entry] == tag);
    assign locator_equal[entry]       = (entry_locator_field[entry] == op_locator);
  end

  // Matching entry
  logic        hit;
  logic        hit_same_locator;
  logic [7:0]  hit_count;
  logic [31:0] hit_locator;

  always_comb begin
    hit_count   = 8'd0;
    hit_locator = 32'd0;
    for (int entry = 0; entry < 8; entry++) begin
      hit_count   = hit_count | ({8{match[entry]}} & entry_count[entry]);
      hit_locator = hit_locator | ({32{match[entry]}} & entry_locator_field[entry]);
    end
  end

  assign hit              = |match;
  assign hit_same_locator = |(match & locator_equal);

  // ========================================================================
  // Victim, lowest count and lowest index among equals
  // ========================================================================
  // A free entry has count 0, so the first free entry wins when there is one.

  logic [3:0][2:0] pair_index;
  logic [3:0][7:0] pair_count;
  logic [1:0][2:0] quad_index;
  logic [1:0][7:0] quad_count;
  logic [2:0]      victim_index;
  logic [7:0]      victim;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic right;

    assign right            = entry_count[2*pair + 1] < entry_count[2*pair];
    assign pair_index[pair] = right ? 3'(2*pair + 1) : 3'(2*pair);
    assign pair_count[pair] = right ? entry_count[2*pair + 1] : entry_count[2*pair];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    logic right;

    assign right            = pair_count[2*quad + 1] < pair_count[2*quad];
    assign quad_index[quad] = right ? pair_index[2*quad + 1] : pair_index[2*quad];
    assign quad_count[quad] = right ? pair_count[2*quad + 1] : pair_count[2*quad];
  end

  assign victim_index = (quad_count[1] < quad_count[0]) ? quad_index[1] : quad_index[0];

  always_comb begin
    victim               = 8'd0;
    victim[victim_index] = 1'b1;
  end

  // ========================================================================
  // Bloom test
  // ========================================================================

  logic bloom_positive;

  assign bloom_positive = bloom_word[0][bloom_bit[0]]
                        & bloom_word[1][bloom_bit[1]]
                        & bloom_word[2][bloom_bit[2]]
                        & bloom_word[3][bloom_bit[3]];

  // ========================================================================
  // Outcome
  // ========================================================================

  logic fill_count_one;

  assign fill_count_one = (fill_count == 8'd1) & ~fill_count_big;

  always_comb begin
    commit        = 1'b0;
    miss          = 1'b0;
    held          = 1'b0;
    code          = CODE_NOT_FOUND;
    write_row     = 1'b0;
    write_bloom   = 1'b0;
    target        = hit ? match : victim;
    count_mode    = MODE_KEEP;
    count_base    = hit_count;
    entry_locator = hit_locator;

    // The slot after a miss on the same row is held whatever it would find
    if (behind_miss && !pass_fill) begin
      held = 1'b1;

    // Lookups
    end else if (is_lookup) begin
      if (pass_fill && fill_found) begin
        commit        = 1'b1;
        code          = CODE_DUPLICATE;
        write_row     = 1'b1;
        count_mode    = MODE_INCREMENT;
        count_base    = fill_count;
        entry_locator = fill_locator;
      end else if (pass_fill || !bloom_positive) begin
        commit      = 1'b1;
        code        = CODE_NEW;
        write_row   = 1'b1;
        write_bloom = 1'b1;
        count_mode  = MODE_ONE;
      end else if (hit) begin
        commit     = 1'b1;
        code       = CODE_DUPLICATE;
        write_row  = 1'b1;
        count_mode = MODE_INCREMENT;
      end else begin
        miss = 1'b1;
      end

    // Decrements after a fill
    end else if (pass_fill) begin
      commit = 1'b1;
      if (fill_found && fill_same_locator && fill_count_one) begin
        code       = CODE_FREED;
        write_row  = hit;
        target     = match;
        count_mode = MODE_ZERO;
      end else if (fill_found && fill_same_locator) begin
        code          = CODE_DECREMENTED;
        write_row     = 1'b1;
        count_mode    = fill_count_big ? MODE_KEEP : MODE_DECREMENT;
        count_base    = fill_count;
        entry_locator = op_locator;
      end else if (fill_found) begin
        code          = CODE_NOT_FOUND;
        write_row     = 1'b1;
        count_base    = fill_count;
        entry_locator = fill_locator;
      end else begin
        code = CODE_NOT_FOUND;
      end

    // Decrements on the cached entry
    end else if (hit && hit_same_locator && hit_count != 8'd255) begin
      commit    = 1'b1;
      write_row = 1'b1;
      if (hit_count == 8'd1) begin
        code       = CODE_FREED;
        count_mode = MODE_ZERO;
      end else begin
        code       = CODE_DECREMENTED;
        count_mode = MODE_DECREMENT;
      end
    end else begin
      miss = 1'b1;
    end
  end

endmodule
