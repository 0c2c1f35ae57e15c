// ==========================================================================
// top_queue.sv   Credit-checked output queue, head is the pin register
// ==========================================================================

module top_queue #(
  parameter int WIDTH = 320,
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic [1:0]                 reserve_count,
  input  logic                       cancel,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic [$clog2(DEPTH+1)-1:0] claims_free,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data
);

  localparam int BODY       = DEPTH - 1;
  localparam int POINTER    = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int CLAIM_BITS = $clog2(DEPTH + 1);

  // ========================================================================
  // Claims
  // ========================================================================
  // A claim is taken at issue and given back when the item leaves the head
  // or the operation ends without one, so the queue never overflows.

  logic [CLAIM_BITS-1:0] claims;
  logic                  head_take;

  assign head_take = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      claims <= '0;
    end else begin
      claims <= claims
              + CLAIM_BITS'(reserve_count)
              - CLAIM_BITS'(cancel)
              - CLAIM_BITS'(head_take);
    end
  end

  assign claims_free = CLAIM_BITS'(DEPTH) - claims;

  // ========================================================================
  // Body
  // ========================================================================

  logic [BODY-1:0][WIDTH-1:0] body_data;
  logic [POINTER-1:0]         read_pointer;
  logic [POINTER-1:0]         write_pointer;
  logic [POINTER:0]           body_count;
  logic                       body_empty;
  logic                       head_free;
  logic                       body_write;
  logic                       body_read;

  // A push is written into the slot at the write pointer even when it
  // bypasses the body, which leaves out_ready out of the clock-gate enables.
  // The slot is free whenever a push comes, since every push holds a claim.

  logic body_counted;

  assign body_empty   = (body_count == '0);
  assign head_free    = ~out_valid | head_take;
  assign body_read    = head_free & ~body_empty;
  assign body_write   = push;
  assign body_counted = push & ~(head_free & body_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      body_count    <= '0;
    end else begin
      if (body_read) begin
        read_pointer <= (read_pointer == POINTER'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (body_counted) begin
        write_pointer <= (write_pointer == POINTER'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      body_count <= body_count + (POINTER+1)'(body_counted) - (POINTER+1)'(body_read);
    end
  end

  for (genvar slot = 0; slot < BODY; slot++) begin : g_body
    logic             slot_clk;
    logic             slot_load;
    logic [WIDTH-1:0] slot_data;

    assign slot_load = body_write & (write_pointer == POINTER'(slot));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
    end

    assign body_data[slot] = slot_data;
  end

  // ========================================================================
  // Head register
  // ========================================================================
  // The head's clock runs whenever an item waits, and out_ready only
  // selects between the new item and the one held.

  logic head_waiting;
  logic head_clk;

  assign head_waiting = ~body_empty | push;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= head_waiting;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_waiting),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      out_data <= body_empty ? push_data : body_data[read_pointer];
    end
  end

endmodule
