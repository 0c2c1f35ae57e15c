// ==========================================================================
// ring_node.sv   Register ring node with crossing to clk
// ==========================================================================
//
// Register access interface, clk domain
//
//   register_request    out  One-cycle strobe, one access at a time
//   register_write      out  1 for a write, valid with the strobe
//   register_number     out  Register number, valid with the strobe
//   register_ack        in   One-cycle strobe, in the strobe cycle or later
//   register_read_data  in   Read value, sampled with register_ack
//
// Register numbers from REGISTERS upwards are answered by the node itself
// (read 0, write ignored) and never reach the clk side. A write carries no
// data, because every writable register is a counter that any write clears.
// A read acknowledged more than 30 cycles after its strobe misses its frame
// and returns all ones. There is no strobe while reset is 1, and a request
// left over from before a core reset is answered with all ones and no
// strobe. register_ack must follow a strobe and nothing else.

module ring_node #(
  parameter int REGISTERS = 3
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [2:0]  node,
  input  logic        ring_in_data,
  input  logic        ring_in_frame,
  output logic        ring_out_data,
  output logic        ring_out_frame,

  input  logic        clk,
  input  logic        reset,
  output logic        register_request,
  output logic        register_write,
  output logic [3:0]  register_number,
  input  logic        register_ack,
  input  logic [31:0] register_read_data,

  input  logic        scan_en
);

  // ========================================================================
  // Frame position, ring_clk
  // ========================================================================

  // The frame bit held in data_q has position index_q, counted from the
  // first (most significant) bit of the frame
  logic       data_q;
  logic       frame_q;
  logic [5:0] index_q;
  logic [6:0] header_q;
  logic [7:0] address;
  logic       header_done;
  logic       hit;
  logic       hit_read;
  logic       known;
  logic       replace;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      index_q <= 6'd0;
    end
    else if (frame_q && (index_q != 6'd47)) begin
      index_q <= index_q + 6'd1;
    end
    else begin
      index_q <= 6'd0;
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (frame_q & (index_q < 6'd7)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= {header_q[5:0], data_q};
  end

  // Node [7:5], write [4], register [3:0]
  assign address     = {header_q, data_q};
  assign header_done = frame_q & (index_q == 6'd7);
  assign hit         = header_done & (address[7:5] == node);
  assign hit_read    = hit & ~address[4];
  assign known       = address[3:0] < 4'(REGISTERS);

  // ========================================================================
  // Request, ring_clk
  // ========================================================================

  // ack_q and held_data_q belong to the clk side
  logic        request_q;
  logic        request_write_q;
  logic [3:0]  request_number_q;
  logic        ack_q;
  logic        ack_sync;
  logic        start;
  logic [31:0] held_data_q;

  // A new request waits until the previous handshake has fully returned
  assign start = hit & known & ~request_q & ~ack_sync;

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_q <= 1'b0;
    end
    else if (start) begin
      request_q <= 1'b1;
    end
    else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  // Held while the request is up, so the clk side samples stable values
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q  <= address[4];
    request_number_q <= address[3:0];
  end

  // ========================================================================
  // Read reply, ring_clk
  // ========================================================================

  // The reply is all ones for a known register until the value has crossed.
  // It must be in place before the first data bit (position 16) arrives.
  logic        reading_q;
  logic        waiting_q;
  logic [31:0] reply_q;
  logic        reply_load;
  logic        reply_enable;
  logic        reply_clk;

  assign reply_load = waiting_q & request_q & ack_sync & (index_q < 6'd15);
  assign replace    = reading_q & frame_q & (index_q >= 6'd15) & (index_q != 6'd47);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reading_q <= 1'b0;
      waiting_q <= 1'b0;
    end
    else begin
      if (hit_read) begin
        reading_q <= 1'b1;
      end
      else if (~frame_q | (index_q == 6'd47)) begin
        reading_q <= 1'b0;
      end

      if (start & ~address[4]) begin
        waiting_q <= 1'b1;
      end
      else if (reply_load | ~frame_q | (index_q >= 6'd15)) begin
        waiting_q <= 1'b0;
      end
    end
  end

  assign reply_enable = hit_read | reply_load | replace;

  clock_gate u_reply_gate (
    .clk         (ring_clk),
    .enable      (reply_enable),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (hit_read) begin
      reply_q <= known ? 32'hFFFFFFFF : 32'h00000000;
    end
    else if (reply_load) begin
      reply_q <= held_data_q;
    end
    else begin
      reply_q <= {reply_q[30:0], 1'b0};
    end
  end

  // ========================================================================
  // Ring output, one ring_clk cycle through the node
  // ========================================================================

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      data_q  <= 1'b0;
      frame_q <= 1'b0;
    end
    else begin
      data_q  <= replace ? reply_q[31] : ring_in_data;
      frame_q <= ring_in_frame;
    end
  end

  assign ring_out_data  = data_q;
  assign ring_out_frame = frame_q;

  // ========================================================================
  // Access, clk
  // ========================================================================

  logic       request_sync;
  logic       busy_q;
  logic       fresh_q;
  logic       strobe_q;
  logic       write_q;
  logic [3:0] number_q;
  logic       idle;
  logic       issue;
  logic       stale;
  logic       answer;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // After a core reset the node waits for the request line to fall once.
  // A request still up from before is answered with all ones, so a core
  // reset never lets an old request act on the new state.
  assign idle   = ~ack_q & ~busy_q;
  assign issue  = idle & request_sync & fresh_q;
  assign stale  = idle & request_sync & ~fresh_q;
  assign answer = busy_q & register_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q    <= 1'b0;
      busy_q   <= 1'b0;
      fresh_q  <= 1'b0;
      strobe_q <= 1'b0;
    end
    else begin
      strobe_q <= issue;
      fresh_q  <= fresh_q | ~request_sync;

      if (issue) begin
        busy_q <= 1'b1;
      end
      else if (answer) begin
        busy_q <= 1'b0;
      end

      if (answer | stale) begin
        ack_q <= 1'b1;
      end
      else if (~request_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  logic access_clk;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    write_q  <= request_write_q;
    number_q <= request_number_q;
  end

  // Changes only while ack_q is 0, and is read on the ring side only after
  // ack_q has crossed
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (answer | stale),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data_q <= stale ? 32'hFFFFFFFF : register_read_data;
  end

  assign register_request = strobe_q;
  assign register_write   = write_q;
  assign register_number  = number_q;

endmodule
