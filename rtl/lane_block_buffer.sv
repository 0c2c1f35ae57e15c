// ==========================================================================
// lane_block_buffer.sv   64-byte block assembly and SHA-256 padding
// ==========================================================================

module lane_block_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [7:0]   in_byte,
  input  logic         in_cut,
  output logic         in_accept,

  output logic         block_ready,
  output logic [511:0] block,
  output logic         block_last,
  output logic [15:0]  block_length,
  input  logic         take
);

  typedef enum logic [1:0] {
    PAD_IDLE,
    PAD_MARK,
    PAD_ZERO
  } pad_state_t;

  logic [511:0] block_q;
  logic [6:0]   fill_q;
  logic [6:0]   fill_d;
  pad_state_t   pad_q;
  pad_state_t   pad_d;
  logic         length_here_q;
  logic         length_here_d;
  logic         last_q;
  logic         last_d;
  logic [15:0]  chunk_bytes_q;
  logic [15:0]  chunk_bytes_d;

  // ========================================================================
  // Byte selection
  // ========================================================================

  logic       room;
  logic [5:0] position;
  logic       data_shift;
  logic       pad_shift;
  logic       shift;
  logic [7:0] pad_byte;
  logic [7:0] shift_byte;
  logic       pad_end;

  // A full block leaves in the same cycle as the next byte arrives
  assign room     = ~fill_q[6] | take;
  assign position = take ? 6'd0 : fill_q[5:0];

  assign in_accept  = (pad_q == PAD_IDLE) & room;
  assign data_shift = in_accept & in_valid;
  assign pad_shift  = (pad_q != PAD_IDLE) & room;
  assign shift      = data_shift | pad_shift;

  // Bit length, big-endian in bytes 56 to 63, fits in the last three
  logic [7:0] length_byte61;
  logic [7:0] length_byte62;
  logic [7:0] length_byte63;

  assign length_byte61 = {5'b00000, chunk_bytes_q[15:13]};
  assign length_byte62 = chunk_bytes_q[12:5];
  assign length_byte63 = {chunk_bytes_q[4:0], 3'b000};

  always_comb begin
    pad_byte = 8'h00;
    if (pad_q == PAD_MARK) begin
      pad_byte = 8'h80;
    end
    else if (length_here_q) begin
      case (position)
        6'd61:   pad_byte = length_byte61;
        6'd62:   pad_byte = length_byte62;
        6'd63:   pad_byte = length_byte63;
        default: pad_byte = 8'h00;
      endcase
    end
  end

  assign shift_byte = data_shift ? in_byte : pad_byte;
  assign pad_end    = pad_shift & (pad_q == PAD_ZERO) & (position == 6'd63) & length_here_q;

  // ========================================================================
  // Block shift register
  // ========================================================================

  logic block_clk;

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_q <= {block_q[503:0], shift_byte};
  end

  // ========================================================================
  // Fill and padding control
  // ========================================================================

  logic control_clk;
  logic control_enable;

  assign control_enable = shift | take | reset;

  always_comb begin
    fill_d        = (take ? 7'd0 : fill_q) + {6'd0, shift};
    pad_d         = pad_q;
    length_here_d = length_here_q;
    last_d        = last_q & ~take;
    chunk_bytes_d = ((take & last_q) ? 16'd0 : chunk_bytes_q) + {15'd0, data_shift};

    if (data_shift & in_cut) begin
      pad_d = PAD_MARK;
    end

    // The length goes into this block when the marker leaves room for it.
    // A marker in byte 63 fills the block, so the length follows in the next.
    if (pad_shift & (pad_q == PAD_MARK)) begin
      pad_d         = PAD_ZERO;
      length_here_d = (position <= 6'd55) | (position == 6'd63);
    end

    if (pad_shift & (pad_q == PAD_ZERO) & (position == 6'd63)) begin
      length_here_d = 1'b1;
    end

    if (pad_end) begin
      pad_d  = PAD_IDLE;
      last_d = 1'b1;
    end

    if (reset) begin
      fill_d        = 7'd0;
      pad_d         = PAD_IDLE;
      last_d        = 1'b0;
      chunk_bytes_d = 16'd0;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    fill_q        <= fill_d;
    pad_q         <= pad_d;
    length_here_q <= length_here_d;
    last_q        <= last_d;
    chunk_bytes_q <= chunk_bytes_d;
  end

  assign block_ready  = fill_q[6];
  assign block        = block_q;
  assign block_last   = last_q;
  assign block_length = chunk_bytes_q;

endmodule
