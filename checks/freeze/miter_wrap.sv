// ==========================================================================
// miter_wrap.sv   Free miss-table entries cover every fresh operation
// ==========================================================================

module miter_wrap (
  input  logic              reset,
  input  logic              sweep_active,
  input  logic [7:0]        sweep_row,
  input  logic              bloom_row_valid,
  input  logic [1:0]        bloom_row_partition,
  input  logic [7:0]        bloom_row_index,
  input  logic [63:0]       bloom_row_word,
  input  logic [3:0]        lane_record_valid,
  input  logic [3:0][283:0] lane_record_data,
  input  logic              decrement_valid,
  input  logic [287:0]      decrement_data,
  input  logic [3:0]        place_full,
  input  logic [3:0]        place_found,
  input  logic [3:0][31:0]  place_locator,
  input  logic [3:0][7:0]   place_count,
  input  logic [3:0]        place_count_big,
  input  logic [31:0]       locator,
  input  logic [3:0]        locators_available,
  input  logic              verdict_space,
  input  logic              request_space
);

  logic clk;

  clock_toggle u_clock (.clk (clk));

  top_lookup u_lookup (
    .clk (clk), .reset (reset), .scan_en (1'b0), .test_mode (1'b0),
    .sweep_active (sweep_active), .sweep_row (sweep_row),
    .bloom_row_valid (bloom_row_valid), .bloom_row_partition (bloom_row_partition),
    .bloom_row_index (bloom_row_index), .bloom_row_word (bloom_row_word),
    .lane_record_valid (lane_record_valid), .lane_record_data (lane_record_data),
    .lane_record_take (),
    .decrement_valid (decrement_valid), .decrement_data (decrement_data),
    .decrement_take (),
    .outstanding (), .replay_take (),
    .place_full (place_full), .place_found (place_found), .place_locator (place_locator),
    .place_count (place_count), .place_count_big (place_count_big),
    .locator (locator), .locators_available (locators_available), .locator_take (),
    .verdict_space (verdict_space), .verdict_push (), .verdict_push_data (), .verdict_cancel (),
    .request_space (request_space), .request_push (), .request_push_data (), .request_cancel (),
    .issue ()
  );

  // ========================================================================
  // Probes, tied to the flattened nets by the run script
  // ========================================================================

  logic [2:0] free_count;
  logic       entry_released;
  logic       entry_allocated;
  logic       l0_valid;
  logic       read_valid;
  logic       l1_valid;
  logic       l2_valid;
  logic       l0_fill;
  logic       l0_follower;
  logic       l1_fill;
  logic       l1_follower;
  logic [1:0] l0_entry;
  logic [1:0] l1_entry;
  logic [7:0] state;
  logic [3:0] follower_valid;
  logic [3:0] follower_issued;

  // ========================================================================
  // Reset first
  // ========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ========================================================================
  // No allocation without a free entry
  // ========================================================================
  // The frozen free_entries wraps exactly when this fails.

  logic [2:0] fresh_in_flight;

  assign fresh_in_flight = 3'(l0_valid   & ~l0_fill & ~l0_follower)
                         + 3'(read_valid & ~l0_fill & ~l0_follower)
                         + 3'(l1_valid   & ~l1_fill & ~l1_follower)
                         + 3'(l2_valid   & ~l1_fill & ~l1_follower);

  always_comb begin
    if (started) begin
      assert (!(free_count == 3'd0 && !entry_released && entry_allocated));
`ifdef INVARIANTS
      assert (free_count >= fresh_in_flight);
      assert (free_count <= 3'd4);
      assert (!((l0_valid || read_valid) && l0_fill && l0_follower));
      assert (!((l1_valid || l2_valid) && l1_fill && l1_follower));
      if ((l0_valid || read_valid) && (l0_fill || l0_follower)) begin
        assert (state[2*l0_entry +: 2] == 2'd2);
      end
      if ((l1_valid || l2_valid) && (l1_fill || l1_follower)) begin
        assert (state[2*l1_entry +: 2] == 2'd2);
      end
      if ((l0_valid || read_valid) && l0_follower) begin
        assert (follower_valid[l0_entry] && follower_issued[l0_entry]);
      end
      if ((l1_valid || l2_valid) && l1_follower) begin
        assert (follower_valid[l1_entry] && follower_issued[l1_entry]);
      end
      if ((l0_valid || read_valid) && (l1_valid || l2_valid) && l0_entry == l1_entry) begin
        assert (!(l0_fill && l1_fill));
        assert (!(l0_follower && l1_follower));
        assert (!(l0_fill && l1_follower));
      end
`endif
    end
  end

endmodule
