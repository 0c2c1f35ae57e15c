// ==========================================================================
// tb_gear.sv   Gear chunker reference for the testbench
// ==========================================================================

package tb_gear;

  localparam logic [63:0] STRICT_MASK   = 64'h0003_5907_0353_0000;
  localparam logic [63:0] LOOSE_MASK    = 64'h0000_D900_0353_0000;
  localparam int          MIN_LENGTH    = 2048;
  localparam int          NORMAL_LENGTH = 8192;
  localparam int          MAX_LENGTH    = 32768;

  logic [63:0] gear_table [256];
  bit          table_ready = 0;

  // SplitMix64 from state 0
  function automatic void build_table();
    logic [63:0] state;
    logic [63:0] mixed;
    state = '0;
    for (int i = 0; i < 256; i++) begin
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      gear_table[i] = mixed ^ (mixed >> 31);
    end
    table_ready = 1;
  endfunction

  function automatic logic [63:0] gear(byte unsigned value);
    if (!table_ready)
      build_table();
    return gear_table[value];
  endfunction

  // ========================================================================
  // Chunk builder, one per context
  // ========================================================================

  class chunk_builder;
    logic [63:0]  hash;
    byte unsigned chunk[$];

    function new();
      start_stream();
    endfunction

    function void start_stream();
      hash = '0;
      chunk.delete();
    endfunction

    // Returns 1 when the byte closes a chunk
    function bit add(byte unsigned value, bit stream_end);
      int length;
      hash = (hash << 1) + gear(value);
      chunk.push_back(value);
      length = chunk.size();
      if (stream_end)
        return 1;
      if (length == MAX_LENGTH)
        return 1;
      if (length >= MIN_LENGTH && length < NORMAL_LENGTH && (hash & STRICT_MASK) == '0)
        return 1;
      if (length >= NORMAL_LENGTH && (hash & LOOSE_MASK) == '0)
        return 1;
      return 0;
    endfunction

    function void take(output logic [255:0] digest, output int length);
      digest = tb_sha256::digest(chunk);
      length = chunk.size();
      chunk.delete();
    endfunction
  endclass

endpackage
