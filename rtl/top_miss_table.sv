// ==========================================================================
// top_miss_table.sv   Four miss entries, each with one follower
// ==========================================================================

module top_miss_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [3:0]       place_full,
  output logic [3:0]       outstanding,

  input  logic             result_valid,
  input  logic             result_commit,
  input  logic             result_miss,
  input  logic             result_held,
  input  logic             result_fill,
  input  logic             result_follower,
  input  logic [1:0]       result_entry,
  input  logic [316:0]     result_operation,
  output logic [1:0]       list_entry,

  output logic             replay_valid,
  output logic             replay_follower,
  output logic [1:0]       replay_entry,
  output logic [316:0]     replay_operation,
  input  logic             replay_issue,
  output logic [3:0]       replay_take,

  output logic [3:0]       blocking,
  output logic [3:0][7:0]  blocking_row,
  output logic             pending_row_valid,
  output logic [7:0]       pending_row,
  output logic [3:0]       primary_id_valid,
  output logic [3:0][11:0] primary_id,
  output logic [3:0]       follower_id_valid,
  output logic [3:0][11:0] follower_id,
  output logic             pending_id_valid,
  output logic [11:0]      pending_id,
  output logic [2:0]       free_count,
  output logic             entry_released,
  output logic             entry_allocated,
  output logic [3:0]       waiting_lookups
);

  localparam logic [1:0] STATE_FREE   = 2'd0;
  localparam logic [1:0] STATE_WAIT   = 2'd1;
  localparam logic [1:0] STATE_REPLAY = 2'd2;

  logic [3:0][1:0]   state;
  logic [3:0]        follower_valid;
  logic [3:0]        follower_issued;
  logic [3:0][316:0] primary;
  logic [3:0][316:0] follower;

  // ========================================================================
  // Result of the operation in its update cycle
  // ========================================================================
  // The table state changes at the end of the update cycle, but an issue in
  // that cycle must already see the listing or release, as if it had
  // happened when the compare result was registered.

  logic [3:0] free;
  logic [1:0] lowest_free;
  logic       allocate;
  logic [3:0] release_entry;
  logic [3:0] result_select;

  for (genvar entry = 0; entry < 4; entry++) begin : g_free
    assign free[entry]          = (state[entry] == STATE_FREE);
    assign result_select[entry] = result_valid & (result_entry == 2'(entry));
    assign release_entry[entry] = result_select[entry] & result_commit
                                & (result_follower | (result_fill & ~follower_valid[entry]));
  end

  always_comb begin
    lowest_free = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (free[entry]) begin
        lowest_free = 2'(entry);
      end
    end
  end

  assign allocate   = result_valid & result_miss & ~result_follower;
  assign list_entry = (result_follower | result_held) ? result_entry : lowest_free;

  // ========================================================================
  // Entries
  // ========================================================================

  logic [3:0] replay_select;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic         primary_load;
    logic         follower_load;
    logic         primary_clk;
    logic         follower_clk;
    logic [316:0] primary_operation;
    logic [316:0] follower_operation;

    assign primary_load  = (allocate & (lowest_free == 2'(entry)))
                         | (result_select[entry] & result_follower & result_miss);
    assign follower_load = result_select[entry] & result_held;

    always_ff @(posedge clk) begin
      if (reset) begin
        state[entry]           <= STATE_FREE;
        follower_valid[entry]  <= 1'b0;
        follower_issued[entry] <= 1'b0;
      end else begin
        if (primary_load) begin
          state[entry] <= STATE_WAIT;
        end else if (release_entry[entry]) begin
          state[entry] <= STATE_FREE;
        end else if (replay_select[entry] && !replay_follower) begin
          state[entry] <= STATE_REPLAY;
        end

        if (follower_load) begin
          follower_valid[entry]  <= 1'b1;
          follower_issued[entry] <= 1'b0;
        end else if (primary_load || release_entry[entry]) begin
          follower_valid[entry] <= 1'b0;
        end else if (replay_select[entry] && replay_follower) begin
          follower_issued[entry] <= 1'b1;
        end
      end
    end

    clock_gate u_primary_gate (
      .clk         (clk),
      .enable      (primary_load),
      .test_enable (scan_en),
      .gated_clk   (primary_clk)
    );

    always_ff @(posedge primary_clk) begin
      primary_operation <= result_operation;
    end

    clock_gate u_follower_gate (
      .clk         (clk),
      .enable      (follower_load),
      .test_enable (scan_en),
      .gated_clk   (follower_clk)
    );

    always_ff @(posedge follower_clk) begin
      follower_operation <= result_operation;
    end

    assign primary[entry]     = primary_operation;
    assign follower[entry]    = follower_operation;
    assign outstanding[entry] = (state[entry] == STATE_WAIT);
  end

  // ========================================================================
  // Replay choice, followers ahead of fills
  // ========================================================================

  logic [3:0] follower_ready;
  logic [3:0] fill_ready;

  for (genvar entry = 0; entry < 4; entry++) begin : g_ready
    assign follower_ready[entry] = (state[entry] == STATE_REPLAY) & follower_valid[entry] & ~follower_issued[entry];
    assign fill_ready[entry]     = outstanding[entry] & place_full[entry] & ~(result_select[entry] & result_held);
  end

  always_comb begin
    replay_entry    = 2'd0;
    replay_follower = |follower_ready;
    for (int entry = 3; entry >= 0; entry--) begin
      if (replay_follower ? follower_ready[entry] : fill_ready[entry]) begin
        replay_entry = 2'(entry);
      end
    end
  end

  assign replay_valid     = |follower_ready | |fill_ready;
  assign replay_operation = replay_follower ? follower[replay_entry] : primary[replay_entry];

  for (genvar entry = 0; entry < 4; entry++) begin : g_take
    assign replay_select[entry] = replay_issue & (replay_entry == 2'(entry));
    assign replay_take[entry]   = replay_select[entry] & ~replay_follower;
  end

  // ========================================================================
  // Issue-check view
  // ========================================================================

  for (genvar entry = 0; entry < 4; entry++) begin : g_view
    assign blocking[entry]          = ~free[entry] & ~release_entry[entry];
    assign blocking_row[entry]      = primary[entry][63:56];
    assign primary_id_valid[entry]  = blocking[entry] & ~primary[entry][316];
    assign primary_id[entry]        = primary[entry][315:304];
    assign follower_id_valid[entry] = blocking[entry] & follower_valid[entry] & ~follower[entry][316];
    assign follower_id[entry]       = follower[entry][315:304];
  end

  assign pending_row_valid = allocate;
  assign pending_row       = result_operation[63:56];
  assign pending_id_valid  = result_valid & (result_miss | result_held) & ~result_operation[316];
  assign pending_id        = result_operation[315:304];

  // The issue checks add the update cycle's release and allocation late,
  // so the counts here cover the registered state alone.

  logic [3:0] primary_waiting;
  logic [3:0] follower_waiting;

  for (genvar entry = 0; entry < 4; entry++) begin : g_waiting
    assign primary_waiting[entry]  = outstanding[entry] & ~primary[entry][316];
    assign follower_waiting[entry] = follower_valid[entry] & ~follower_issued[entry] & ~follower[entry][316];
  end

  always_comb begin
    free_count      = 3'd0;
    waiting_lookups = 4'd0;
    for (int entry = 0; entry < 4; entry++) begin
      free_count      = free_count + 3'(free[entry]);
      waiting_lookups = waiting_lookups + 4'(primary_waiting[entry]) + 4'(follower_waiting[entry]);
    end
  end

  assign entry_released  = |release_entry;
  assign entry_allocated = allocate;

endmodule
