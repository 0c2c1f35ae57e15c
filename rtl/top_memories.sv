// ==========================================================================
// top_memories.sv   Bucket and bloom macros with their port muxes
// ==========================================================================

module top_memories (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             sweep_active,
  input  logic [7:0]       sweep_row,

  input  logic             bloom_row_valid,
  input  logic [1:0]       bloom_row_partition,
  input  logic [7:0]       bloom_row_index,
  input  logic [63:0]      bloom_row_word,

  input  logic             read_valid,
  input  logic [7:0]       read_bucket_row,
  input  logic [3:0][7:0]  read_bloom_row,

  input  logic             write_bucket,
  input  logic [7:0]       write_bucket_row,
  input  logic [511:0]     write_bucket_data,
  input  logic [3:0]       write_bloom,
  input  logic [3:0][7:0]  write_bloom_row,
  input  logic [3:0][63:0] write_bloom_data,

  output logic [511:0]     bucket_read_data,
  output logic [3:0][63:0] bloom_read_data
);

  logic sweep_write;

  assign sweep_write = sweep_active & ~reset;

  // ========================================================================
  // Bucket rows, two entries in each macro
  // ========================================================================

  logic       bucket_enable;
  logic       bucket_write_enable;
  logic [7:0] bucket_address;

  assign bucket_enable       = sweep_write | write_bucket | read_valid;
  assign bucket_write_enable = sweep_write | write_bucket;

  always_comb begin
    if (sweep_write) begin
      bucket_address = sweep_row;
    end else if (write_bucket) begin
      bucket_address = write_bucket_row;
    end else begin
      bucket_address = read_bucket_row;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_bucket
    logic [127:0] write_data;

    assign write_data = sweep_write ? 128'd0 : write_bucket_data[128*macro +: 128];

    sram_256x128 u_bucket (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (bucket_enable),
      .we        (bucket_write_enable),
      .addr      (bucket_address),
      .wdata     (write_data),
      .rdata     (bucket_read_data[128*macro +: 128])
    );
  end

  // ========================================================================
  // Bloom partitions
  // ========================================================================

  for (genvar partition = 0; partition < 4; partition++) begin : g_bloom
    logic        row_load;
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign row_load     = bloom_row_valid & (bloom_row_partition == 2'(partition));
    assign enable       = sweep_write | row_load | write_bloom[partition] | read_valid;
    assign write_enable = sweep_write | row_load | write_bloom[partition];

    assign address = sweep_write            ? sweep_row
                   : row_load               ? bloom_row_index
                   : write_bloom[partition] ? write_bloom_row[partition]
                   :                          read_bloom_row[partition];

    assign write_data = sweep_write ? {64{1'b1}}
                      : row_load    ? bloom_row_word
                      :               write_bloom_data[partition];

    sram_256x64 u_bloom (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (enable),
      .we        (write_enable),
      .addr      (address),
      .wdata     (write_data),
      .rdata     (bloom_read_data[partition])
    );
  end

endmodule
