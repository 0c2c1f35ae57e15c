// ==========================================================================
// tb_ring_master.sv   Register ring master and frame checker
// ==========================================================================

`timescale 1ns/1ps

module tb_ring_master (
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic ring_in_data,
  output logic ring_in_frame,
  input  logic ring_out_data,
  input  logic ring_out_frame
);

  import tb_report::*;

  localparam int FRAME_BITS = 48;

  // Six nodes, plus the edge at which the testbench samples the last one
  localparam int RING_DELAY = 7;
  localparam int HISTORY    = 16;

  // Samples skipped after a ring reset is seen, while its synchronizer acts
  localparam int RESET_SETTLE = 7;

  typedef struct packed {
    logic [31:0] id;
    logic [47:0] frame;
    logic        replaced;
    longint      start;
  } frame_t;

  // ========================================================================
  // Settings and state
  // ========================================================================

  bit          judge          = 0;
  int          gap_min        = 1;
  int          gap_extra      = 0;
  int          gap_needed     = 1;
  bit          random_start   = 0;

  frame_t      send_queue[$];
  frame_t      in_flight[$];
  frame_t      current;
  bit          sending        = 0;
  int          bit_index      = 0;
  int          idle_count     = 100;
  longint      resume_cycle   = 0;
  longint      last_start     = -1;
  int          last_start_id  = 0;
  longint      cycle          = 0;
  longint      skip_until     = 0;
  bit          reset_seen     = 0;
  int          next_id        = 1;
  int          frames_checked = 0;
  logic [63:0] random_state   = 64'h0000_2196_F00D_0001;

  logic        driven_data  [HISTORY];
  logic        driven_frame [HISTORY];
  logic [31:0] collected;

  logic [31:0] results [int];
  bit          lost    [int];

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      driven_data[index]  = 1'b0;
      driven_frame[index] = 1'b0;
    end
  end

  function automatic logic [63:0] next_random();
    logic [63:0] mixed;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic void seed_random(longint seed);
    random_state = 64'(seed) ^ 64'h1B87_3593_CC9E_2D51;
  endfunction

  // ========================================================================
  // Accesses
  // ========================================================================

  function automatic int post(logic [2:0] node, logic write, logic [3:0] register, logic [31:0] data);
    frame_t entry;
    logic [63:0] noise;
    noise          = next_random();
    entry.id       = next_id;
    entry.frame    = {node, write, register, noise[39:32], write ? data : noise[31:0]};
    entry.replaced = !write && node <= 3'd4;
    entry.start    = -1;
    next_id++;
    send_queue.push_back(entry);
    return entry.id;
  endfunction

  task automatic wait_result(int id, output logic [31:0] value, output bit was_lost);
    while (!results.exists(id) && !lost.exists(id))
      @(posedge ring_clk);
    was_lost = lost.exists(id);
    value    = 32'hx;
    if (!was_lost)
      value = results[id];
  endtask

  task automatic access(logic [2:0] node, logic write, logic [3:0] register, logic [31:0] data,
                        output logic [31:0] value, output bit was_lost);
    int id;
    id = post(node, write, register, data);
    wait_result(id, value, was_lost);
  endtask

  // ========================================================================
  // Frame checker
  // ========================================================================

  function automatic void lose_in_flight();
    while (in_flight.size() > 0)
      lost[in_flight.pop_front().id] = 1;
    if (sending)
      lost[current.id] = 1;
    sending = 0;
  endfunction

  always @(posedge ring_clk) begin
    int      slot;
    int      position;
    logic    expected_data;
    bit      capture;

    cycle++;
    slot = int'((cycle - RING_DELAY) % HISTORY);

    if (!ring_rst_n) begin
      // Bits still inside the ring are cleared by the reset
      reset_seen = 1;
      judge      = 1;
      skip_until = cycle + RESET_SETTLE;
      for (longint driven = cycle - RING_DELAY + 1; driven <= cycle; driven++) begin
        driven_data[int'(driven % HISTORY)]  = 1'b0;
        driven_frame[int'(driven % HISTORY)] = 1'b0;
      end
      lose_in_flight();
    end
    else if (judge && cycle >= skip_until) begin
      expected_data = driven_data[slot];
      capture       = 0;
      position      = -1;
      if (in_flight.size() > 0) begin
        position = int'(cycle - RING_DELAY - in_flight[0].start);
        if (position >= 0 && position < FRAME_BITS && in_flight[0].replaced && position >= FRAME_BITS - 32)
          capture = 1;
      end

      if (ring_out_frame !== driven_frame[slot])
        fail($sformatf("ring_out_frame is %b, the frame marker entered %0d cycles earlier was %b",
                       ring_out_frame, RING_DELAY - 1, driven_frame[slot]));
      if (capture)
        collected[FRAME_BITS - 1 - position] = ring_out_data;
      else if (ring_out_data !== expected_data)
        fail($sformatf("ring_out_data is %b where %b passes through (frame %h, bit %0d)",
                       ring_out_data, expected_data,
                       in_flight.size() > 0 ? in_flight[0].frame : 48'h0, FRAME_BITS - 1 - position));

      if (position == FRAME_BITS - 1) begin
        if (in_flight[0].replaced)
          results[in_flight[0].id] = collected;
        else
          results[in_flight[0].id] = in_flight[0].frame[31:0];
        void'(in_flight.pop_front());
        frames_checked++;
      end
    end
  end

  // ========================================================================
  // Frame driver
  // ========================================================================

  always @(negedge ring_clk) begin
    logic data_bit;
    logic frame_bit;

    data_bit  = 1'b0;
    frame_bit = 1'b0;

    if (!ring_rst_n) begin
      sending      = 0;
      idle_count   = 0;
      resume_cycle = cycle + 4;
    end
    else if (!reset_seen && random_start) begin
      data_bit  = next_random() % 2 == 1;
      frame_bit = next_random() % 2 == 1;
    end
    else begin
      if (!sending && send_queue.size() > 0 && idle_count >= gap_needed && cycle >= resume_cycle) begin
        current          = send_queue.pop_front();
        current.start    = cycle;
        last_start       = cycle;
        last_start_id    = int'(current.id);
        sending          = 1;
        bit_index        = FRAME_BITS - 1;
        in_flight.push_back(current);
      end
      if (sending) begin
        data_bit  = current.frame[bit_index];
        frame_bit = 1'b1;
        if (bit_index == 0) begin
          sending    = 0;
          idle_count = 0;
          gap_needed = gap_min + (gap_extra > 0 ? int'(next_random() % 64'(gap_extra + 1)) : 0);
        end
        bit_index--;
      end
      else
        idle_count++;
    end

    // The resume point counts from the last cycle that saw the reset low
    if (!ring_rst_n)
      resume_cycle = cycle + 4;

    driven_data[int'(cycle % HISTORY)]  = data_bit;
    driven_frame[int'(cycle % HISTORY)] = frame_bit;
    ring_in_data  <= data_bit;
    ring_in_frame <= frame_bit;
  end

endmodule
