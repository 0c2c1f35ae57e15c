// ==========================================================================
// top_locator.sv   Current and next locator ranges
// ==========================================================================

module top_locator (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        grant_valid,
  input  logic [31:0] grant_first,
  input  logic [31:0] grant_count,
  output logic        grant_taken,

  input  logic        take,
  output logic [31:0] locator,
  output logic [3:0]  available,
  output logic        two_held,

  output logic        range_wanted,
  input  logic        range_sent
);

  logic        current_valid;
  logic [31:0] current_left;
  logic        next_valid;
  logic [31:0] next_first;
  logic [31:0] next_count;

  // ========================================================================
  // Next state
  // ========================================================================

  logic        exhaust;
  logic        promote;
  logic        current_valid_after_take;
  logic        next_valid_after_take;
  logic        grant_ok;
  logic        grant_to_current;
  logic        grant_to_next;
  logic        current_load;
  logic        current_valid_next;
  logic        next_valid_next;
  logic [31:0] locator_next;
  logic [31:0] current_left_next;

  assign exhaust                  = take & (current_left == 32'd1);
  assign promote                  = exhaust & next_valid;
  assign current_valid_after_take = (current_valid & ~exhaust) | promote;
  assign next_valid_after_take    = next_valid & ~promote;

  // A third range or an empty one can only come from a broken index manager
  // and is dropped.
  assign grant_ok         = grant_valid & (grant_count != 32'd0) & ~(current_valid_after_take & next_valid_after_take);
  assign grant_to_current = grant_ok & ~current_valid_after_take;
  assign grant_to_next    = grant_ok & current_valid_after_take;

  assign current_load       = take | grant_to_current;
  assign current_valid_next = current_valid_after_take | grant_to_current;
  assign next_valid_next    = next_valid_after_take | grant_to_next;

  always_comb begin
    if (grant_to_current) begin
      locator_next      = grant_first;
      current_left_next = grant_count;
    end else if (promote) begin
      locator_next      = next_first;
      current_left_next = next_count;
    end else begin
      locator_next      = locator + 32'd1;
      current_left_next = current_left - 32'd1;
    end
  end

  assign grant_taken = grant_ok;

  // ========================================================================
  // Ranges
  // ========================================================================

  logic current_clk;
  logic next_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      current_valid <= current_valid_next;
      next_valid    <= next_valid_next;
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    locator      <= locator_next;
    current_left <= current_left_next;
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (grant_to_next),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_first <= grant_first;
    next_count <= grant_count;
  end

  assign two_held = current_valid & next_valid;

  // ========================================================================
  // RANGE requests
  // ========================================================================
  // Two are owed from reset. Each used-up range owes one more, so ranges
  // held plus ranges asked for stays at two.

  logic [1:0] range_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      range_pending <= 2'd2;
    end else begin
      range_pending <= range_pending + 2'(exhaust) - 2'(range_sent);
    end
  end

  assign range_wanted = (range_pending != 2'd0);

  // ========================================================================
  // Locators available, saturated at 15
  // ========================================================================

  function automatic logic [3:0] saturate(input logic valid, input logic [31:0] count);
    if (!valid) begin
      return 4'd0;
    end else if (count[31:4] != 28'd0) begin
      return 4'd15;
    end else begin
      return count[3:0];
    end
  endfunction

  logic [3:0] current_available;
  logic [3:0] next_available;
  logic [4:0] total_available;

  assign current_available = saturate(current_valid_next, current_load ? current_left_next : current_left);
  assign next_available    = saturate(next_valid_next, grant_to_next ? grant_count : next_count);
  assign total_available   = {1'b0, current_available} + {1'b0, next_available};

  always_ff @(posedge clk) begin
    if (reset) begin
      available <= 4'd0;
    end else begin
      available <= total_available[4] ? 4'd15 : total_available[3:0];
    end
  end

endmodule
