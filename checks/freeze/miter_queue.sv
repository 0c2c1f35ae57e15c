// ==========================================================================
// miter_queue.sv   Frozen against new output queue, same inputs
// ==========================================================================

module miter_queue #(
  parameter int WIDTH = 320,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       reserve_count,
  input  logic             cancel,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready
);

  localparam int BODY       = DEPTH - 1;
  localparam int POINTER    = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int CLAIM_BITS = $clog2(DEPTH + 1);

  // ========================================================================
  // Both queues
  // ========================================================================

  logic [CLAIM_BITS-1:0] claims_free_frozen;
  logic [CLAIM_BITS-1:0] claims_free_new;
  logic                  out_valid_frozen;
  logic                  out_valid_new;
  logic [WIDTH-1:0]      out_data_frozen;
  logic [WIDTH-1:0]      out_data_new;

  top_queue_frozen #(.WIDTH (WIDTH), .DEPTH (DEPTH)) u_frozen (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count (reserve_count), .cancel (cancel), .push (push), .push_data (push_data),
    .claims_free (claims_free_frozen),
    .out_valid (out_valid_frozen), .out_ready (out_ready), .out_data (out_data_frozen)
  );

  top_queue #(.WIDTH (WIDTH), .DEPTH (DEPTH)) u_new (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .reserve_count (reserve_count), .cancel (cancel), .push (push), .push_data (push_data),
    .claims_free (claims_free_new),
    .out_valid (out_valid_new), .out_ready (out_ready), .out_data (out_data_new)
  );

  // ========================================================================
  // Claims discipline
  // ========================================================================
  // A claim is reserved no later than the push or cancel that uses it. The
  // same cycle is allowed because a RANGE request reserves and pushes at once.

  logic                  started = 1'b0;
  logic [CLAIM_BITS:0]   reserved;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (CLAIM_BITS+1)'(reserve_count)
                           - (CLAIM_BITS+1)'(push) - (CLAIM_BITS+1)'(cancel);
    end
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
    if (!reset) begin
      assume ((CLAIM_BITS+1)'(reserve_count) <= (CLAIM_BITS+1)'(claims_free_frozen));
      assume ((CLAIM_BITS+1)'(push) + (CLAIM_BITS+1)'(cancel)
              <= reserved + (CLAIM_BITS+1)'(reserve_count));
    end
  end

  // ========================================================================
  // Outputs
  // ========================================================================
  // out_data has no reset, so it is compared once the head has loaded.

  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (started && out_valid_frozen) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      assert (out_valid_frozen   == out_valid_new);
      assert (claims_free_frozen == claims_free_new);
      if (out_valid_frozen || loaded) begin
        assert (out_data_frozen == out_data_new);
      end
    end
  end

  // ========================================================================
  // Invariants for induction
  // ========================================================================

  logic [CLAIM_BITS-1:0]       f_claims,        n_claims;
  logic [POINTER-1:0]          f_read_pointer,  n_read_pointer;
  logic [POINTER-1:0]          f_write_pointer, n_write_pointer;
  logic [POINTER:0]            f_body_count,    n_body_count;
  logic [BODY-1:0][WIDTH-1:0]  f_body_data,     n_body_data;

  logic [CLAIM_BITS:0] items;

  assign items = (CLAIM_BITS+1)'(f_body_count) + (CLAIM_BITS+1)'(out_valid_frozen);

`ifdef INVARIANTS
  always_comb begin
    assert (started || !loaded);
    if (started) begin
      assert (f_claims        == n_claims);
      assert (f_read_pointer  == n_read_pointer);
      assert (f_write_pointer == n_write_pointer);
      assert (f_body_count    == n_body_count);
      assert (int'(f_read_pointer)  < BODY);
      assert (int'(f_write_pointer) < BODY);
      assert (f_body_count    <= (POINTER+1)'(BODY));
      assert (out_valid_frozen || f_body_count == '0);
      assert ((CLAIM_BITS+1)'(f_claims) <= (CLAIM_BITS+1)'(DEPTH));
      assert (int'(items) + int'(reserved) == int'(f_claims));
      assert ((int'(f_write_pointer) + BODY - int'(f_read_pointer)) % BODY == int'(f_body_count) % BODY);
      for (int slot = 0; slot < BODY; slot++) begin
        if (((slot + BODY - int'(f_read_pointer)) % BODY) < int'(f_body_count)) begin
          assert (f_body_data[slot] == n_body_data[slot]);
        end
      end
    end
  end
`endif

`ifdef COVERS
  // Traffic that the equivalence must span
  always_comb begin
    if (started && !reset) begin
      cover (push && !out_valid_frozen);
      cover (push && out_valid_frozen && out_ready && f_body_count == '0);
      cover (push && out_valid_frozen && !out_ready);
      cover (f_body_count == (POINTER+1)'(BODY) && out_valid_frozen);
      cover (claims_free_frozen == '0);
      cover (push && cancel);
    end
  end
`endif

endmodule
