// ==========================================================================
// lane_ingress.sv   Write port register and skid buffer
// ==========================================================================

module lane_ingress #(
  parameter int CONTEXTS = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  input  logic [1:0]   wr_ctx,
  input  logic         wr_last,

  output logic         head_valid,
  output logic [1:0]   head_context,
  output logic         head_last,
  output logic [127:0] head_data,
  input  logic         head_pop,

  output logic         beat_accepted,
  output logic         beat_dropped
);

  localparam int DEPTH = 3;

  // ========================================================================
  // Port registers
  // ========================================================================

  logic         ready_q;
  logic         port_valid_q;
  logic         port_ready_q;
  logic [127:0] port_data_q;
  logic [1:0]   port_context_q;
  logic         port_last_q;
  logic         port_clk;
  logic         port_beat;

  // Beat registers load whenever ready is offered, so the enable needs no
  // input logic
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q    <= wr_data;
    port_context_q <= wr_ctx;
    port_last_q    <= wr_last;
  end

  always_ff @(posedge clk) begin
    port_valid_q <= wr_valid;
    if (reset) begin
      port_ready_q <= 1'b0;
    end
    else begin
      port_ready_q <= ready_q;
    end
  end

  // A transfer took place at the last edge if ready was offered then
  assign port_beat     = port_valid_q & port_ready_q & ~reset;
  assign beat_accepted = port_beat & (port_context_q < 2'(CONTEXTS));
  assign beat_dropped  = port_beat & ~(port_context_q < 2'(CONTEXTS));

  // ========================================================================
  // Skid buffer
  // ========================================================================

  logic [1:0]   write_index_q;
  logic [1:0]   read_index_q;
  logic [1:0]   count_q;
  logic [1:0]   count_d;
  logic         push;
  logic         pop;
  logic [130:0] entry [DEPTH];

  assign push    = beat_accepted;
  assign pop     = head_pop;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic         slot_clk;
    logic [130:0] slot_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (write_index_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {port_last_q, port_context_q, port_data_q};
    end

    assign entry[slot] = slot_q;
  end

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (push | pop | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      write_index_q <= 2'd0;
      read_index_q  <= 2'd0;
      count_q       <= 2'd0;
    end
    else begin
      count_q <= count_d;
      if (push) begin
        write_index_q <= (write_index_q == 2'(DEPTH - 1)) ? 2'd0 : write_index_q + 2'd1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == 2'(DEPTH - 1)) ? 2'd0 : read_index_q + 2'd1;
      end
    end
  end

  // Ready stays up only while the buffer can hold the beat that may sit in
  // the port register and one more beat at the next edge
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= ({1'b0, count_d} + {2'b00, ready_q}) <= 3'(DEPTH - 1);
    end
  end

  assign wr_ready     = ready_q;
  assign head_valid   = (count_q != 2'd0);
  assign head_last    = entry[read_index_q][130];
  assign head_context = entry[read_index_q][129:128];
  assign head_data    = entry[read_index_q][127:0];

endmodule
