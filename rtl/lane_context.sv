// ==========================================================================
// lane_context.sv   One hashing context of the lane
// ==========================================================================

module lane_context (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         head_valid,
  input  logic         head_last,
  input  logic [127:0] head_data,
  output logic         write_grant,

  output logic         record_valid,
  output logic [255:0] record_digest,
  output logic [15:0]  record_length,
  input  logic         record_taken
);

  logic         byte_valid;
  logic [7:0]   byte_value;
  logic         byte_last;
  logic         advance;

  logic         chunk_valid;
  logic [7:0]   chunk_byte;
  logic         chunk_cut;
  logic         chunk_accept;

  logic         block_ready;
  logic [511:0] block;
  logic         block_last;
  logic [15:0]  block_length;
  logic         take;

  // The byte feed and the chunker move together, and stop only while the
  // block buffer refuses the chunker's output byte
  assign advance = ~chunk_valid | chunk_accept;

  lane_staging u_staging (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .head_valid  (head_valid),
    .head_last   (head_last),
    .head_data   (head_data),
    .write_grant (write_grant),
    .advance     (advance),
    .byte_valid  (byte_valid),
    .byte_value  (byte_value),
    .byte_last   (byte_last)
  );

  lane_chunker u_chunker (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (byte_valid),
    .in_byte   (byte_value),
    .in_last   (byte_last),
    .out_valid (chunk_valid),
    .out_byte  (chunk_byte),
    .out_cut   (chunk_cut)
  );

  lane_block_buffer u_block_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .in_valid     (chunk_valid),
    .in_byte      (chunk_byte),
    .in_cut       (chunk_cut),
    .in_accept    (chunk_accept),
    .block_ready  (block_ready),
    .block        (block),
    .block_last   (block_last),
    .block_length (block_length),
    .take         (take)
  );

  lane_sha256 u_sha256 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .block_ready   (block_ready),
    .block         (block),
    .block_last    (block_last),
    .block_length  (block_length),
    .take          (take),
    .record_valid  (record_valid),
    .record_digest (record_digest),
    .record_length (record_length),
    .record_taken  (record_taken)
  );

endmodule
