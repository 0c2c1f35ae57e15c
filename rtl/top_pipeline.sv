// ==========================================================================
// top_pipeline.sv   Lookup pipeline L0 to L3 with forwarding
// ==========================================================================

module top_pipeline (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         sweep_active,
  input  logic [7:0]   sweep_row,
  input  logic         bloom_row_valid,
  input  logic [1:0]   bloom_row_partition,
  input  logic [7:0]   bloom_row_index,
  input  logic [63:0]  bloom_row_word,

  input  logic         issue,
  input  logic [316:0] issue_operation,
  input  logic         issue_fill,
  input  logic         issue_follower,
  input  logic [1:0]   issue_entry,
  input  logic         issue_fill_found,
  input  logic [31:0]  issue_fill_locator,
  input  logic [7:0]   issue_fill_count,
  input  logic         issue_fill_count_big,

  input  logic [1:0]   list_entry,
  input  logic [31:0]  range_locator,

  output logic         spacing_busy,
  output logic         read_fresh,
  output logic         read_lookup,

  output logic         result_valid,
  output logic         result_commit,
  output logic         result_miss,
  output logic         result_held,
  output logic         result_new,
  output logic         result_fill,
  output logic         result_follower,
  output logic [1:0]   result_entry,
  output logic [316:0] result_operation,

  output logic         locator_take,
  output logic         verdict_push,
  output logic [319:0] verdict_data,
  output logic         verdict_cancel,
  output logic         request_push,
  output logic [295:0] request_data,
  output logic         request_cancel
);

  localparam logic [3:0] CODE_NEW       = 4'd1;
  localparam logic [3:0] CODE_DUPLICATE = 4'd2;
  localparam logic [3:0] CODE_NOT_FOUND = 4'd5;

  // ========================================================================
  // Stage valids
  // ========================================================================
  // Each flag is high for one cycle per operation, while its register feeds
  // the SRAM address (L0), takes the SRAM data (read), feeds the compare
  // (L1) or feeds the update and write (L2).

  logic l0_valid;
  logic read_valid;
  logic l1_valid;
  logic l2_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      l0_valid   <= 1'b0;
      read_valid <= 1'b0;
      l1_valid   <= 1'b0;
      l2_valid   <= 1'b0;
    end else begin
      l0_valid   <= issue;
      read_valid <= l0_valid;
      l1_valid   <= read_valid;
      l2_valid   <= l1_valid;
    end
  end

  // An operation must not issue one cycle after another, and not three
  // cycles after one, when its read would meet that operation's write.
  assign spacing_busy = l0_valid | l1_valid;

  // ========================================================================
  // L0, operation register
  // ========================================================================

  logic [316:0] l0_operation;
  logic         l0_fill;
  logic         l0_follower;
  logic [1:0]   l0_entry;
  logic         l0_fill_found;
  logic [31:0]  l0_fill_locator;
  logic [7:0]   l0_fill_count;
  logic         l0_fill_count_big;
  logic         l0_clk;

  clock_gate u_l0_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_operation      <= issue_operation;
    l0_fill           <= issue_fill;
    l0_follower       <= issue_follower;
    l0_entry          <= issue_entry;
    l0_fill_found     <= issue_fill_found;
    l0_fill_locator   <= issue_fill_locator;
    l0_fill_count     <= issue_fill_count;
    l0_fill_count_big <= issue_fill_count_big;
  end

  assign read_fresh  = read_valid & ~l0_fill & ~l0_follower;
  assign read_lookup = read_valid & ~l0_operation[316];

  // ========================================================================
  // Memories
  // ========================================================================

  logic [316:0]     l1_operation;
  logic [3:0][7:0]  l0_bloom_row;
  logic [3:0][7:0]  l1_bloom_row;
  logic [3:0][5:0]  l1_bloom_bit;
  logic [511:0]     bucket_read_data;
  logic [3:0][63:0] bloom_read_data;
  logic             l2_write_row;
  logic             l2_write_bloom;
  logic [511:0]     row_next;
  logic [3:0][63:0] bloom_next;

  for (genvar partition = 0; partition < 4; partition++) begin : g_bloom_field
    assign l0_bloom_row[partition] = l0_operation[14*partition +: 8];
    assign l1_bloom_row[partition] = l1_operation[14*partition +: 8];
    assign l1_bloom_bit[partition] = l1_operation[14*partition + 8 +: 6];
  end

  top_memories u_memories (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .bloom_row_valid     (bloom_row_valid),
    .bloom_row_partition (bloom_row_partition),
    .bloom_row_index     (bloom_row_index),
    .bloom_row_word      (bloom_row_word),
    .read_valid          (l0_valid),
    .read_bucket_row     (l0_operation[63:56]),
    .read_bloom_row      (l0_bloom_row),
    .write_bucket        (l2_valid & l2_write_row),
    .write_bucket_row    (l1_operation[63:56]),
    .write_bucket_data   (row_next),
    .write_bloom         ({4{l2_valid & l2_write_bloom}}),
    .write_bloom_row     (l1_bloom_row),
    .write_bloom_data    (bloom_next),
    .bucket_read_data    (bucket_read_data),
    .bloom_read_data     (bloom_read_data)
  );

  // ========================================================================
  // L1, read data, row-equal bits and follower check
  // ========================================================================
  // Each bit compares with the operation one slot ahead, which is in its
  // update cycle now. A word is forwarded only if that operation writes it.

  logic       l2_miss;
  logic       l2_held;
  logic       rows_equal;
  logic       equal_row_next;
  logic [3:0] equal_bloom_next;
  logic       behind_next;

  assign rows_equal     = (l0_operation[63:56] == l1_operation[63:56]);
  assign equal_row_next = l2_valid & l2_write_row & rows_equal;
  assign behind_next    = l2_valid & (l2_miss | l2_held) & rows_equal;

  for (genvar partition = 0; partition < 4; partition++) begin : g_equal_bloom
    assign equal_bloom_next[partition] = l2_valid & l2_write_bloom & (l0_bloom_row[partition] == l1_bloom_row[partition]);
  end

  logic             l1_fill;
  logic             l1_follower;
  logic [1:0]       l1_entry;
  logic             l1_fill_found;
  logic             l1_fill_same_locator;
  logic [31:0]      l1_fill_locator;
  logic [7:0]       l1_fill_count;
  logic             l1_fill_count_big;
  logic [511:0]     l1_row;
  logic [3:0][63:0] l1_bloom;
  logic             l1_equal_row;
  logic [3:0]       l1_equal_bloom;
  logic             l1_behind;
  logic             l1_clk;

  clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_operation         <= l0_operation;
    l1_fill              <= l0_fill;
    l1_follower          <= l0_follower;
    l1_entry             <= (behind_next & ~l0_fill) ? list_entry : l0_entry;
    l1_fill_found        <= l0_fill_found;
    l1_fill_same_locator <= (l0_fill_locator == l0_operation[287:256]);
    l1_fill_locator      <= l0_fill_locator;
    l1_fill_count        <= l0_fill_count;
    l1_fill_count_big    <= l0_fill_count_big;
    l1_row               <= bucket_read_data;
    l1_bloom             <= bloom_read_data;
    l1_equal_row         <= equal_row_next;
    l1_equal_bloom       <= equal_bloom_next;
    l1_behind            <= behind_next;
  end

  // ========================================================================
  // L2, forwarding and compare
  // ========================================================================

  logic [511:0]     forward_row;
  logic [3:0][63:0] forward_bloom;
  logic [511:0]     compare_row;
  logic [3:0][63:0] compare_bloom;

  assign compare_row = l1_equal_row ? forward_row : l1_row;

  for (genvar partition = 0; partition < 4; partition++) begin : g_forward_mux
    assign compare_bloom[partition] = l1_equal_bloom[partition] ? forward_bloom[partition] : l1_bloom[partition];
  end

  logic        compare_commit;
  logic        compare_miss;
  logic        compare_held;
  logic [3:0]  compare_code;
  logic        compare_write_row;
  logic        compare_write_bloom;
  logic [7:0]  compare_target;
  logic [2:0]  compare_count_mode;
  logic [7:0]  compare_count_base;
  logic [31:0] compare_entry_locator;

  top_compare u_compare (
    .is_lookup         (~l1_operation[316]),
    .pass_fill         (l1_fill),
    .behind_miss       (l1_behind),
    .tag               (l1_operation[87:64]),
    .op_locator        (l1_operation[287:256]),
    .bloom_bit         (l1_bloom_bit),
    .row               (compare_row),
    .bloom_word        (compare_bloom),
    .fill_found        (l1_fill_found),
    .fill_same_locator (l1_fill_same_locator),
    .fill_locator      (l1_fill_locator),
    .fill_count        (l1_fill_count),
    .fill_count_big    (l1_fill_count_big),
    .commit            (compare_commit),
    .miss              (compare_miss),
    .held              (compare_held),
    .code              (compare_code),
    .write_row         (compare_write_row),
    .write_bloom       (compare_write_bloom),
    .target            (compare_target),
    .count_mode        (compare_count_mode),
    .count_base        (compare_count_base),
    .entry_locator     (compare_entry_locator)
  );

  logic             l2_commit;
  logic [3:0]       l2_code;
  logic [7:0]       l2_target;
  logic [2:0]       l2_count_mode;
  logic [7:0]       l2_count_base;
  logic [31:0]      l2_entry_locator;
  logic [511:0]     l2_row;
  logic [3:0][63:0] l2_bloom;
  logic             l2_clk;

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_commit        <= compare_commit;
    l2_miss          <= compare_miss;
    l2_held          <= compare_held;
    l2_code          <= compare_code;
    l2_write_row     <= compare_write_row;
    l2_write_bloom   <= compare_write_bloom;
    l2_target        <= compare_target;
    l2_count_mode    <= compare_count_mode;
    l2_count_base    <= compare_count_base;
    l2_entry_locator <= compare_entry_locator;
    l2_row           <= compare_row;
    l2_bloom         <= compare_bloom;
  end

  // ========================================================================
  // L3, update, write and forwarding register
  // ========================================================================

  logic l2_new;

  assign l2_new = l2_commit & (l2_code == CODE_NEW);

  top_update u_update (
    .row               (l2_row),
    .bloom_word        (l2_bloom),
    .bloom_bit         (l1_bloom_bit),
    .tag               (l1_operation[87:64]),
    .target            (l2_target),
    .write_row         (l2_write_row),
    .write_bloom       (l2_write_bloom),
    .count_mode        (l2_count_mode),
    .count_base        (l2_count_base),
    .entry_locator     (l2_entry_locator),
    .use_range_locator (l2_new),
    .range_locator     (range_locator),
    .row_next          (row_next),
    .bloom_next        (bloom_next)
  );

  logic forward_row_clk;
  logic forward_bloom_clk;

  clock_gate u_forward_row_gate (
    .clk         (clk),
    .enable      (l2_valid & l2_write_row),
    .test_enable (scan_en),
    .gated_clk   (forward_row_clk)
  );

  always_ff @(posedge forward_row_clk) begin
    forward_row <= row_next;
  end

  clock_gate u_forward_bloom_gate (
    .clk         (clk),
    .enable      (l2_valid & l2_write_bloom),
    .test_enable (scan_en),
    .gated_clk   (forward_bloom_clk)
  );

  always_ff @(posedge forward_bloom_clk) begin
    forward_bloom <= bloom_next;
  end

  // ========================================================================
  // Verdict and request
  // ========================================================================

  logic        update;
  logic [31:0] verdict_locator;
  logic [3:0]  action;

  assign update = l2_commit & (l2_code != CODE_NOT_FOUND);

  assign verdict_locator = l2_new                      ? range_locator
                         : (l2_code == CODE_DUPLICATE) ? l2_entry_locator
                         :                               l1_operation[287:256];

  // INSERT for NEW, INCREMENT for DUPLICATE, DECREMENT for the rest
  always_comb begin
    if (l2_code == CODE_NEW) begin
      action = 4'd1;
    end else if (l2_code == CODE_DUPLICATE) begin
      action = 4'd2;
    end else begin
      action = 4'd3;
    end
  end

  assign verdict_push   = l2_valid & l2_commit;
  assign verdict_cancel = l2_valid & ~l2_commit;
  assign verdict_data   = {l2_code, l1_operation[315:288], verdict_locator, l1_operation[255:0]};

  assign request_push   = l2_valid & (l2_miss | update);
  assign request_cancel = l2_valid & ~(l2_miss | update);

  assign request_data = l2_miss ? {4'd1, 4'd0, 30'd0, list_entry, l1_operation[255:0]}
                      :           {4'd2, action, verdict_locator, l1_operation[255:0]};

  assign locator_take = l2_valid & l2_new;

  // ========================================================================
  // Update-cycle summary for the miss table and the issue checks
  // ========================================================================

  assign result_valid     = l2_valid;
  assign result_commit    = l2_commit;
  assign result_miss      = l2_miss;
  assign result_held      = l2_held;
  assign result_new       = l2_new;
  assign result_fill      = l1_fill;
  assign result_follower  = l1_follower;
  assign result_entry     = l1_entry;
  assign result_operation = l1_operation;

endmodule
