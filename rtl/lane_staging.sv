// ==========================================================================
// lane_staging.sv   Staging SRAM ring and byte feed of one context
// ==========================================================================

module lane_staging (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         head_valid,
  input  logic         head_last,
  input  logic [127:0] head_data,
  output logic         write_grant,

  input  logic         advance,
  output logic         byte_valid,
  output logic [7:0]   byte_value,
  output logic         byte_last
);

  // ========================================================================
  // Ring and stream-end bookkeeping
  // ========================================================================

  localparam int END_BITS    = 4;
  localparam int END_ENTRIES = 1 << END_BITS;

  logic [8:0]        write_pointer_q;
  logic [8:0]        read_pointer_q;
  logic [8:0]        staged_rows;
  logic              ring_empty;
  logic              ring_full;

  logic [7:0]        end_row [END_ENTRIES];
  logic [END_BITS:0] end_write_q;
  logic [END_BITS:0] end_read_q;
  logic              ends_empty;
  logic              ends_full;
  logic              read_row_is_end;

  assign staged_rows = write_pointer_q - read_pointer_q;
  assign ring_empty  = (staged_rows == 9'd0);
  assign ring_full   = staged_rows[8];

  // One entry for each stream end still staged, so short streams need no
  // per-row flag
  assign ends_empty      = (end_write_q == end_read_q);
  assign ends_full       = (end_write_q == {~end_read_q[END_BITS], end_read_q[END_BITS-1:0]});
  assign read_row_is_end = ~ends_empty & (end_row[end_read_q[END_BITS-1:0]] == read_pointer_q[7:0]);

  // ========================================================================
  // Port arbitration
  // ========================================================================

  logic         read_pending_q;
  logic         read_end_q;
  logic         row_valid_q;
  logic         spare_valid_q;
  logic [1:0]   rows_held;
  logic         read_issue;
  logic         push_end;
  logic [127:0] read_data;

  assign rows_held = {1'b0, row_valid_q} + {1'b0, spare_valid_q} + {1'b0, read_pending_q};

  // A read wins the port whenever the row buffer has room
  assign read_issue  = ~ring_empty & (rows_held < 2'd2);
  assign write_grant = head_valid & ~ring_full & ~(head_last & ends_full) & ~read_issue;
  assign push_end    = write_grant & head_last;

  sram_256x128 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ce        (read_issue | write_grant),
    .we        (write_grant),
    .addr      (read_issue ? read_pointer_q[7:0] : write_pointer_q[7:0]),
    .wdata     (head_data),
    .rdata     (read_data)
  );

  // ========================================================================
  // Pointers
  // ========================================================================

  logic write_side_clk;
  logic read_side_clk;

  clock_gate u_write_side_gate (
    .clk         (clk),
    .enable      (write_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (write_side_clk)
  );

  always_ff @(posedge write_side_clk) begin
    if (reset) begin
      write_pointer_q <= 9'd0;
      end_write_q     <= '0;
    end
    else begin
      write_pointer_q <= write_pointer_q + 9'd1;
      end_write_q     <= end_write_q + {END_BITS'(0), head_last};
    end
  end

  clock_gate u_read_side_gate (
    .clk         (clk),
    .enable      (read_issue | reset),
    .test_enable (scan_en),
    .gated_clk   (read_side_clk)
  );

  always_ff @(posedge read_side_clk) begin
    if (reset) begin
      read_pointer_q <= 9'd0;
      end_read_q     <= '0;
    end
    else begin
      read_pointer_q <= read_pointer_q + 9'd1;
      end_read_q     <= end_read_q + {END_BITS'(0), read_row_is_end};
    end
  end

  for (genvar entry = 0; entry < END_ENTRIES; entry++) begin : g_end
    logic       end_clk;
    logic [7:0] row_number_q;

    clock_gate u_end_gate (
      .clk         (clk),
      .enable      (push_end & (end_write_q[END_BITS-1:0] == END_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      row_number_q <= write_pointer_q[7:0];
    end

    assign end_row[entry] = row_number_q;
  end

  // ========================================================================
  // Row buffer
  // ========================================================================

  // Read data arrives in the cycle after the read and is caught in the
  // spare row, which feeds the current row.
  logic [127:0] spare_q;
  logic         spare_end_q;
  logic [127:0] row_q;
  logic         row_end_q;
  logic [3:0]   byte_index_q;
  logic         consume;
  logic         row_done;
  logic         row_load;

  assign consume  = advance & row_valid_q;
  assign row_done = consume & (byte_index_q == 4'd15);
  assign row_load = spare_valid_q & (~row_valid_q | row_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
    end
    else begin
      read_pending_q <= read_issue;
    end
    read_end_q <= read_row_is_end;
  end

  logic spare_clk;
  logic row_clk;
  logic row_control_clk;
  logic row_control_enable;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q     <= read_data;
    spare_end_q <= read_end_q;
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q     <= spare_q;
    row_end_q <= spare_end_q;
  end

  assign row_control_enable = read_pending_q | consume | row_load | reset;

  clock_gate u_row_control_gate (
    .clk         (clk),
    .enable      (row_control_enable),
    .test_enable (scan_en),
    .gated_clk   (row_control_clk)
  );

  always_ff @(posedge row_control_clk) begin
    if (reset) begin
      spare_valid_q <= 1'b0;
      row_valid_q   <= 1'b0;
      byte_index_q  <= 4'd0;
    end
    else begin
      spare_valid_q <= read_pending_q | (spare_valid_q & ~row_load);
      row_valid_q   <= row_load | (row_valid_q & ~row_done);
      byte_index_q  <= byte_index_q + {3'd0, consume};
    end
  end

  // ========================================================================
  // Byte register
  // ========================================================================

  logic       byte_clk;
  logic       byte_valid_q;
  logic [7:0] byte_value_q;
  logic       byte_last_q;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      ((advance & (row_valid_q | byte_valid_q)) | reset),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  // Byte k of a beat is bits 8k+7 to 8k, byte 0 first
  always_ff @(posedge byte_clk) begin
    byte_value_q <= row_q[{byte_index_q, 3'b000} +: 8];
    byte_last_q  <= row_end_q & (byte_index_q == 4'd15);
    if (reset) begin
      byte_valid_q <= 1'b0;
    end
    else begin
      byte_valid_q <= row_valid_q;
    end
  end

  assign byte_valid = byte_valid_q;
  assign byte_value = byte_value_q;
  assign byte_last  = byte_last_q;

endmodule
