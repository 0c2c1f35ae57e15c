// ==========================================================================
// dedup_tb.sv   Self-checking testbench of dedup_top
// ==========================================================================

`timescale 1ns/1ps

module dedup_tb;

  import tb_report::*;

  // ========================================================================
  // Encodings
  // ========================================================================

  localparam int LANES    = 4;
  localparam int CONTEXTS = 3;

  localparam logic [3:0] CODE_NEW         = 4'd1;
  localparam logic [3:0] CODE_DUPLICATE   = 4'd2;
  localparam logic [3:0] CODE_DECREMENTED = 4'd3;
  localparam logic [3:0] CODE_FREED       = 4'd4;
  localparam logic [3:0] CODE_NOT_FOUND   = 4'd5;

  localparam logic [3:0] REQ_MISS   = 4'd1;
  localparam logic [3:0] REQ_UPDATE = 4'd2;
  localparam logic [3:0] REQ_RANGE  = 4'd3;

  localparam logic [3:0] FILL_FILL      = 4'd1;
  localparam logic [3:0] FILL_GRANT     = 4'd2;
  localparam logic [3:0] FILL_BLOOM_ROW = 4'd3;
  localparam logic [3:0] FILL_BLOOM_END = 4'd4;

  localparam logic [3:0] ACTION_INSERT    = 4'd1;
  localparam logic [3:0] ACTION_INCREMENT = 4'd2;
  localparam logic [3:0] ACTION_DECREMENT = 4'd3;

  localparam int IMAGE_NONE  = 0;
  localparam int IMAGE_INDEX = 1;

  localparam logic [2:0] NODE_TOP        = 3'd4;
  localparam logic [3:0] REG_CHUNKS      = 4'd0;
  localparam logic [3:0] REG_DROPPED     = 4'd1;
  localparam logic [3:0] REG_BEATS       = 4'd2;
  localparam logic [3:0] REG_STATUS      = 4'd0;
  localparam logic [3:0] REG_VERDICTS    = 4'd1;
  localparam logic [3:0] REG_MISSES      = 4'd2;
  localparam logic [3:0] REG_FILL_ERRORS = 4'd3;

  // Directed messages in tests/cases/collisions.hex
  localparam int MESSAGES = 24;
  localparam int MSG_A1   = 0;
  localparam int MSG_A2   = 1;
  localparam int MSG_B1   = 2;
  localparam int MSG_B2   = 3;
  localparam int MSG_X    = 4;
  localparam int MSG_C1   = 5;
  localparam int MSG_C2   = 6;
  localparam int MSG_D1   = 7;
  localparam int MSG_D2   = 8;
  localparam int MSG_V0   = 9;
  localparam int MSG_S    = 19;
  localparam int MSG_Q    = 20;
  localparam int MSG_XB   = 21;
  localparam int MSG_YB   = 22;
  localparam int MSG_P    = 23;

  // Messages in tests/cases/bloom_cover.hex
  localparam int COVER_MESSAGES = 65;

  // Samples after rst_n falls before every lane output must show the reset
  localparam int RESET_ACT_SAMPLES = 7;

  // Hashing-rate check
  localparam int BLOCK_CYCLES = 65;
  localparam int STAGE_GAP    = 100;

  // ========================================================================
  // Run settings
  // ========================================================================

  string       test_name     = "workload";
  longint      seed          = 1;
  real         period_ns     = 1.111;
  real         clk_high_ns   = 0.556;
  real         clk_low_ns    = 0.555;
  real         time_limit_us = 400.0;

  function automatic void set_clk_period(real period);
    clk_low_ns  = $floor(period * 500.0) / 1000.0;
    clk_high_ns = period - clk_low_ns;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    set_clk_period(period_ns);
  end

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // Ring clock phase is off the clk grid
  initial begin
    #3.337;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // ========================================================================
  // Design under test
  // ========================================================================

  logic         rst_n      = 1'b1;
  logic         ring_rst_n = 1'b1;

  logic         wr_valid [LANES];
  logic         wr_ready [LANES];
  logic [127:0] wr_data  [LANES];
  logic [1:0]   wr_ctx   [LANES];
  logic         wr_last  [LANES];

  logic         dec_valid;
  logic         dec_ready;
  logic [287:0] dec_data;
  logic         vd_valid;
  logic         vd_ready;
  logic [319:0] vd_data;

  logic         im_req_valid;
  logic         im_req_ready;
  logic [511:0] im_req_data;
  logic         im_fill_valid;
  logic         im_fill_ready;
  logic [511:0] im_fill_data;

  logic         ring_in_data;
  logic         ring_in_frame;
  logic         ring_out_data;
  logic         ring_out_frame;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  logic [19:0]  scan_out;

  dedup_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .wr0_valid      (wr_valid[0]),
    .wr0_ready      (wr_ready[0]),
    .wr0_data       (wr_data[0]),
    .wr0_ctx        (wr_ctx[0]),
    .wr0_last       (wr_last[0]),
    .wr1_valid      (wr_valid[1]),
    .wr1_ready      (wr_ready[1]),
    .wr1_data       (wr_data[1]),
    .wr1_ctx        (wr_ctx[1]),
    .wr1_last       (wr_last[1]),
    .wr2_valid      (wr_valid[2]),
    .wr2_ready      (wr_ready[2]),
    .wr2_data       (wr_data[2]),
    .wr2_ctx        (wr_ctx[2]),
    .wr2_last       (wr_last[2]),
    .wr3_valid      (wr_valid[3]),
    .wr3_ready      (wr_ready[3]),
    .wr3_data       (wr_data[3]),
    .wr3_ctx        (wr_ctx[3]),
    .wr3_last       (wr_last[3]),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .vd_valid       (vd_valid),
    .vd_ready       (vd_ready),
    .vd_data        (vd_data),
    .im_req_valid   (im_req_valid),
    .im_req_ready   (im_req_ready),
    .im_req_data    (im_req_data),
    .im_fill_valid  (im_fill_valid),
    .im_fill_ready  (im_fill_ready),
    .im_fill_data   (im_fill_data),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ========================================================================
  // Index manager and ring master
  // ========================================================================

  tb_index_manager im (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (im_req_valid),
    .req_ready  (im_req_ready),
    .req_data   (im_req_data),
    .fill_valid (im_fill_valid),
    .fill_ready (im_fill_ready),
    .fill_data  (im_fill_data)
  );

  tb_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ========================================================================
  // Random numbers
  // ========================================================================

  logic [63:0] random_state = 64'h0;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [63:0] next_random();
    random_state += 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [255:0] random_digest();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // ========================================================================
  // Bench state
  // ========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [1:0]   ctx;
    logic         last;
    logic [1:0]   closes;
  } beat_t;

  typedef struct packed {
    logic [31:0]  id;
    logic [255:0] digest;
    logic [15:0]  length;
    logic [7:0]   seq;
  } chunk_t;

  typedef struct packed {
    logic [31:0]  id;
    logic [255:0] digest;
    logic [31:0]  locator;
  } decrement_t;

  // Queues are kept inside objects because Verilator loses the elements of
  // an indexed array of queues that is changed inside a function.
  class fifo #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  typedef fifo #(beat_t)  beat_fifo_t;
  typedef fifo #(chunk_t) chunk_fifo_t;

  longint cycle = 0;

  // Traffic settings
  int  write_gap_percent  = 0;
  int  vd_ready_percent   = 100;
  bit  vd_hold            = 0;
  int  dec_gap_percent    = 0;
  int  decrement_rate     = 0;
  int  bogus_percent      = 10;
  int  other_percent      = 10;
  int  duplicate_percent  = 25;
  int  ctx3_percent       = 0;
  int  short_percent      = 0;
  int  medium_percent     = 0;
  int  long_beats_min     = 1024;
  int  long_beats_max     = 4096;
  bit  feed_on [LANES]    = '{default: 0};
  bit  feed_finish        = 0;

  // Lanes
  beat_fifo_t            beat_queue [LANES];
  bit                    beat_offered [LANES] = '{default: 0};
  tb_gear::chunk_builder builder [LANES][CONTEXTS];
  chunk_fifo_t           expected_chunks [LANES][CONTEXTS];
  logic [7:0]            next_seq [LANES][CONTEXTS];
  logic [63:0]           stream_seed [LANES][CONTEXTS];
  int                    stream_length [LANES][CONTEXTS];
  int                    stream_position [LANES][CONTEXTS];
  bit                    stream_active [LANES][CONTEXTS];
  int                    feed_context [LANES] = '{default: 0};
  logic [63:0]           seed_history[$];
  int                    length_history[$];
  int                    next_chunk_id = 1;

  // Decrements
  decrement_t decrement_queue[$];
  decrement_t decrements_outstanding[$];
  bit         decrement_offered = 0;
  int         next_decrement_id = 1;

  // Results for directed checks
  logic [319:0] chunk_verdicts     [int];
  longint       chunk_verdict_at   [int];
  logic [319:0] decrement_verdicts [int];
  longint       decrement_verdict_at [int];

  // Reference index, filed by locator
  logic [255:0] ref_digest  [logic [31:0]];
  longint       ref_count   [logic [31:0]];
  logic [31:0]  ref_locator [logic [255:0]];
  logic [31:0]  live_locators[$];

  // Granted locator sequence
  logic [31:0]  grant_first[$];
  int           grant_size[$];
  int           grant_used       = 0;
  int           ranges_exhausted = 0;

  // Known cache rows, for the latency assertion
  bit           tag_seen     [logic [31:0]];
  int           row_tags     [256];
  logic [31:0]  cached_entry [logic [31:0]];

  // Register counts since the last core reset or clear
  int           lane_chunks_low  [LANES];
  int           lane_chunks_high [LANES];
  int           lane_beats       [LANES];
  int           lane_dropped     [LANES];
  int           verdict_count    = 0;
  int           miss_count       = 0;
  int           fill_error_count = 0;

  // Start-up and reset tracking
  bit           judge_outputs         = 1;
  bit           core_reset_active     = 0;
  bit           reset_seen            = 0;
  int           reset_low_samples     = 0;
  int           samples_since_release = 0;
  bit           init_done             = 0;
  int           grants_since_reset    = 0;
  bit           end_taken             = 0;
  bit           ports_may_open        = 0;
  longint       ports_may_open_at     = 0;
  int           requests_since_reset  = 0;
  bit           miss_tag_busy [4]     = '{default: 0};
  bit           decrement_waiting     = 0;

  // Port rules
  logic         vd_last_valid  = 0;
  logic         vd_last_ready  = 0;
  logic [319:0] vd_last_data   = '0;
  logic         req_last_valid = 0;
  logic         req_last_ready = 0;
  logic [511:0] req_last_data  = '0;
  int           vd_idle        = 0;
  int           req_idle       = 0;
  int           fill_idle      = 0;

  // Latency assertion
  bit           latency_armed  = 0;
  longint       latency_edge   = 0;
  logic [319:0] latency_verdict;
  int           latency_checks = 0;

  // Latency run, path LANES is the decrement port
  localparam int LATENCY_LIMIT = 5;

  int           latency_path    = -1;
  longint       latency_first   = 0;
  longint       latency_second  = 0;
  longint       latency_end     = 0;
  logic [319:0] latency_data;
  int           latency_samples [LANES + 1];
  int           latency_min     [LANES + 1];
  int           latency_max     [LANES + 1];
  int           second_min      [LANES];
  int           second_max      [LANES];

  // Record register probes
  // These stay undriven in the sign-off bench, which may not reach inside
  // dut. Only the latency check binds checks/latency/latency_probe.sv to
  // them, on the RTL.
  logic             probes_bound;
  logic [LANES-1:0] probe_lane_first;
  logic [LANES-1:0] probe_lane_second;
  logic             probe_decrement;

  // Throughput window
  bit           window_open    = 0;
  bit           window_starved = 0;
  longint       window_bytes   = 0;

  // Progress watchdog
  int           stall_cycles   = 0;

  // Directed messages
  logic [127:0] case_beats [0:3*MESSAGES-1];
  logic [255:0] message_digest [MESSAGES];
  logic [127:0] cover_beats [0:3*COVER_MESSAGES-1];
  logic [255:0] cover_digest [COVER_MESSAGES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_queue[lane] = new();
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        builder[lane][ctx]         = new();
        expected_chunks[lane][ctx] = new();
        next_seq[lane][ctx]        = '0;
        stream_active[lane][ctx]   = 0;
      end
    end
    for (int row = 0; row < 256; row++)
      row_tags[row] = 0;
    clear_register_counts();
  end

  // ========================================================================
  // Reference index
  // ========================================================================

  function automatic logic [31:0] key_of(logic [255:0] digest);
    return digest[87:56];
  endfunction

  function automatic void ref_insert(logic [255:0] digest, logic [31:0] locator);
    ref_digest[locator] = digest;
    ref_count[locator]  = 1;
    ref_locator[digest] = locator;
    live_locators.push_back(locator);
  endfunction

  function automatic void ref_remove(logic [31:0] locator);
    ref_locator.delete(ref_digest[locator]);
    ref_digest.delete(locator);
    ref_count.delete(locator);
  endfunction

  // After a core reset the index manager holds the truth, lost requests included
  function automatic void ref_resync();
    logic [31:0] locator;
    ref_digest.delete();
    ref_count.delete();
    ref_locator.delete();
    live_locators.delete();
    if (im.first_entry(locator)) begin
      do begin
        ref_insert(im.entry_digest[locator], locator);
        ref_count[locator] = im.entry_count[locator];
      end while (im.next_entry(locator));
    end
  endfunction

  function automatic bit pick_live(output logic [31:0] locator);
    int index;
    for (int attempt = 0; attempt < 8 && live_locators.size() > 0; attempt++) begin
      index = random_range(0, live_locators.size() - 1);
      if (ref_digest.exists(live_locators[index])) begin
        locator = live_locators[index];
        return 1;
      end
      live_locators.delete(index);
    end
    return 0;
  endfunction

  function automatic bit take_locator(output logic [31:0] locator);
    if (grant_first.size() == 0)
      return 0;
    locator = grant_first[0] + 32'(grant_used);
    grant_used++;
    if (grant_used == grant_size[0]) begin
      void'(grant_first.pop_front());
      void'(grant_size.pop_front());
      grant_used = 0;
      ranges_exhausted++;
    end
    return 1;
  endfunction

  // ========================================================================
  // Known cache rows
  // ========================================================================

  function automatic void track_entry(logic [255:0] digest, logic [31:0] locator, bit known);
    logic [31:0] key;
    key = key_of(digest);
    if (!tag_seen.exists(key)) begin
      tag_seen[key] = 1;
      row_tags[key[31:24]]++;
    end
    if (known)
      cached_entry[key] = locator;
    else
      cached_entry.delete(key);
  endfunction

  function automatic void clear_tracking();
    tag_seen.delete();
    cached_entry.delete();
    for (int row = 0; row < 256; row++)
      row_tags[row] = 0;
  endfunction

  // A row that has seen at most eight tags since start-up has never evicted.
  // Associative arrays are read only behind exists() in a separate if,
  // because a read of a missing key can create it.
  function automatic bit resident(logic [255:0] digest, logic [31:0] locator);
    logic [31:0] key;
    key = key_of(digest);
    if (row_tags[key[31:24]] > 8 || !cached_entry.exists(key) || !ref_digest.exists(locator))
      return 0;
    if (cached_entry[key] != locator || ref_digest[locator] != digest)
      return 0;
    return ref_count[locator] < 255;
  endfunction

  // ========================================================================
  // Streams and expected chunks
  // ========================================================================

  function automatic logic [127:0] stream_beat(logic [63:0] stream, int index);
    if (stream == '0)
      return '0;
    return {mix64(stream ^ (64'(index) * 64'hD6E8_FEB8_6659_FD93)),
            mix64(stream + (64'(index) * 64'hA076_1D64_78BD_642F))};
  endfunction

  function automatic void expect_chunk(int lane, int ctx);
    chunk_t chunk;
    int     length;
    chunk.id = next_chunk_id;
    next_chunk_id++;
    builder[lane][ctx].take(chunk.digest, length);
    chunk.length = 16'(length);
    chunk.seq    = next_seq[lane][ctx];
    next_seq[lane][ctx]++;
    expected_chunks[lane][ctx].push(chunk);
  endfunction

  function automatic void queue_beat(int lane, int ctx, logic [127:0] data, bit last);
    beat_t beat;
    beat.data   = data;
    beat.ctx    = 2'(ctx);
    beat.last   = last;
    beat.closes = '0;
    if (ctx < CONTEXTS) begin
      for (int index = 0; index < 16; index++)
        if (builder[lane][ctx].add(data[8*index +: 8], last && index == 15)) begin
          expect_chunk(lane, ctx);
          beat.closes++;
        end
      if (last)
        builder[lane][ctx].start_stream();
    end
    beat_queue[lane].push(beat);
  endfunction

  function automatic int last_chunk_id(int lane, int ctx);
    return int'(expected_chunks[lane][ctx].items[$].id);
  endfunction

  // One 48-byte message, a single chunk
  function automatic int send_message(int lane, int ctx, int message);
    for (int beat = 0; beat < 3; beat++)
      queue_beat(lane, ctx, case_beats[3*message + beat], beat == 2);
    return last_chunk_id(lane, ctx);
  endfunction

  function automatic int send_cover(int lane, int ctx, int message);
    for (int beat = 0; beat < 3; beat++)
      queue_beat(lane, ctx, cover_beats[3*message + beat], beat == 2);
    return last_chunk_id(lane, ctx);
  endfunction

  function automatic int pick_length();
    int roll;
    roll = random_range(0, 99);
    if (roll < short_percent)
      return random_range(1, 8);
    if (roll < short_percent + medium_percent)
      return random_range(9, 400);
    return random_range(long_beats_min, long_beats_max);
  endfunction

  function automatic void start_stream(int lane, int ctx);
    int index;
    if (seed_history.size() > 0 && chance(duplicate_percent)) begin
      index = random_range(0, seed_history.size() - 1);
      stream_seed[lane][ctx]   = seed_history[index];
      stream_length[lane][ctx] = length_history[index];
    end
    else begin
      stream_seed[lane][ctx]   = next_random() | 64'h1;
      stream_length[lane][ctx] = pick_length();
      seed_history.push_back(stream_seed[lane][ctx]);
      length_history.push_back(stream_length[lane][ctx]);
    end
    stream_position[lane][ctx] = 0;
    stream_active[lane][ctx]   = 1;
  endfunction

  function automatic void feed_lane(int lane);
    int ctx;
    bit last;
    if (!feed_finish && chance(ctx3_percent)) begin
      queue_beat(lane, 3, {next_random(), next_random()}, chance(30));
      return;
    end
    ctx = -1;
    for (int step = 0; step < CONTEXTS && ctx < 0; step++)
      if (stream_active[lane][(feed_context[lane] + step) % CONTEXTS] || !feed_finish)
        ctx = (feed_context[lane] + step) % CONTEXTS;
    if (ctx < 0)
      return;
    feed_context[lane] = (ctx + 1) % CONTEXTS;
    if (!stream_active[lane][ctx])
      start_stream(lane, ctx);
    last = stream_position[lane][ctx] + 1 >= stream_length[lane][ctx] || feed_finish;
    queue_beat(lane, ctx, stream_beat(stream_seed[lane][ctx], stream_position[lane][ctx]), last);
    stream_position[lane][ctx]++;
    if (last)
      stream_active[lane][ctx] = 0;
  endfunction

  function automatic int chunks_in_flight();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int ctx = 0; ctx < CONTEXTS; ctx++)
        total += expected_chunks[lane][ctx].size();
    return total;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (beat_queue[lane].size() > 0 || beat_offered[lane])
        return 0;
    return chunks_in_flight() == 0;
  endfunction

  function automatic bit beats_sent();
    for (int lane = 0; lane < LANES; lane++)
      if (beat_queue[lane].size() > 0 || beat_offered[lane])
        return 0;
    return 1;
  endfunction

  // ========================================================================
  // Decrements
  // ========================================================================

  function automatic int send_decrement(logic [255:0] digest, logic [31:0] locator);
    decrement_t entry;
    entry.id      = next_decrement_id;
    entry.digest  = digest;
    entry.locator = locator;
    next_decrement_id++;
    decrement_queue.push_back(entry);
    return int'(entry.id);
  endfunction

  // Random decrement of a stored chunk, a wrong locator or an unknown digest
  function automatic void random_decrement();
    logic [31:0] locator;
    int          roll;
    roll = random_range(0, 99);
    if (roll < bogus_percent || !pick_live(locator))
      void'(send_decrement(random_digest(), 32'(next_random())));
    else if (roll < bogus_percent + other_percent)
      void'(send_decrement(ref_digest[locator], locator ^ 32'(random_range(1, 255))));
    else
      void'(send_decrement(ref_digest[locator], locator));
  endfunction

  // ========================================================================
  // Verdict checks
  // ========================================================================

  function automatic void check_lookup(logic [319:0] verdict);
    logic [255:0] digest;
    logic [31:0]  locator;
    logic [31:0]  expected_locator;
    logic [15:0]  length;
    logic [1:0]   ctx;
    logic [1:0]   lane;
    logic [7:0]   seq;
    logic [3:0]   code;
    chunk_t       chunk;
    int           found;
    bit           allowed;

    digest  = verdict[255:0];
    locator = verdict[287:256];
    length  = verdict[303:288];
    ctx     = verdict[305:304];
    lane    = verdict[307:306];
    seq     = verdict[315:308];
    code    = verdict[319:316];

    if (ctx == 2'd3) begin
      fail($sformatf("lookup verdict for context 3: %h", verdict));
      return;
    end

    found = -1;
    foreach (expected_chunks[lane][ctx].items[index])
      if (found < 0 && expected_chunks[lane][ctx].items[index].seq == seq)
        found = index;
    if (found < 0) begin
      string waiting;
      waiting = "";
      foreach (expected_chunks[lane][ctx].items[index])
        waiting = {waiting, $sformatf(" %0d", expected_chunks[lane][ctx].items[index].seq)};
      fail($sformatf("verdict for lane %0d context %0d sequence %0d, which has no chunk in flight (in flight:%s): %h",
                     lane, ctx, seq, waiting, verdict));
      return;
    end
    chunk = expected_chunks[lane][ctx].items[found];
    expected_chunks[lane][ctx].remove(found);
    if (digest != chunk.digest || length != chunk.length)
      fail($sformatf("verdict for lane %0d context %0d sequence %0d carries digest %h length %0d, the chunk has digest %h length %0d",
                     lane, ctx, seq, digest, length, chunk.digest, chunk.length));
    chunk_verdicts[int'(chunk.id)]   = verdict;
    chunk_verdict_at[int'(chunk.id)] = cycle;
    lane_chunks_low[lane]++;

    if (code == CODE_NEW) begin
      if (ref_locator.exists(digest))
        fail($sformatf("NEW for digest %h, which is stored at locator %h", digest, ref_locator[digest]));
      if (!take_locator(expected_locator))
        fail($sformatf("NEW with locator %h although no granted locator remains", locator));
      else if (locator != expected_locator)
        fail($sformatf("NEW with locator %h where the next granted locator is %h", locator, expected_locator));
      else if (ref_digest.exists(locator))
        fail($sformatf("NEW with locator %h, which is live", locator));
      ref_insert(digest, locator);
      im.expect_update(ACTION_INSERT, digest, locator);
      track_entry(digest, locator, 1);
    end
    else begin
      allowed = 0;
      if (ref_locator.exists(digest))
        allowed = ref_locator[digest] == locator;
      if (!allowed && ref_digest.exists(locator))
        allowed = key_of(ref_digest[locator]) == key_of(digest);
      if (!allowed) begin
        fail($sformatf("DUPLICATE of digest %h with locator %h, which holds no entry of its bucket row and tag",
                       digest, locator));
        return;
      end
      ref_count[locator]++;
      im.expect_update(ACTION_INCREMENT, digest, locator);
      track_entry(digest, locator, 1);
    end
  endfunction

  function automatic void check_decrement(logic [319:0] verdict);
    logic [255:0] digest;
    logic [31:0]  locator;
    logic [3:0]   code;
    logic [3:0]   hit_code;
    logic [255:0] stored;
    int           found;
    bit           hit;

    digest  = verdict[255:0];
    locator = verdict[287:256];
    code    = verdict[319:316];
    if (verdict[315:288] != '0)
      fail($sformatf("decrement verdict with length, context, lane or sequence set: %h", verdict));

    found = -1;
    foreach (decrements_outstanding[index])
      if (found < 0 && decrements_outstanding[index].digest == digest
          && decrements_outstanding[index].locator == locator)
        found = index;
    if (found < 0) begin
      fail($sformatf("decrement verdict for digest %h locator %h, which no decrement in flight carries",
                     digest, locator));
      return;
    end
    decrement_verdicts[int'(decrements_outstanding[found].id)]   = verdict;
    decrement_verdict_at[int'(decrements_outstanding[found].id)] = cycle;
    decrements_outstanding.delete(found);

    hit = 0;
    if (ref_digest.exists(locator)) begin
      stored   = ref_digest[locator];
      hit_code = ref_count[locator] == 1 ? CODE_FREED : CODE_DECREMENTED;
      if (stored == digest) begin
        if (code != hit_code)
          fail($sformatf("decrement of digest %h locator %h (count %0d) gave code %0d, expected %0d",
                         digest, locator, ref_count[locator], code, hit_code));
        hit = 1;
      end
      else if (key_of(stored) == key_of(digest) && code == hit_code)
        hit = 1;
      else if (code != CODE_NOT_FOUND)
        fail($sformatf("decrement of digest %h locator %h gave code %0d, the locator holds digest %h",
                       digest, locator, code, stored));
    end
    else if (code != CODE_NOT_FOUND)
      fail($sformatf("decrement of digest %h locator %h gave code %0d, the locator is free",
                     digest, locator, code));

    if (hit) begin
      ref_count[locator]--;
      im.expect_update(ACTION_DECREMENT, digest, locator);
      if (ref_count[locator] == 0) begin
        ref_remove(locator);
        track_entry(digest, locator, 0);
      end
      else
        track_entry(digest, locator, 1);
    end
    // NOT_FOUND comes only from a replay after a fill (interface
    // specification, section 6.3). A fill that finds the digest under
    // another locator installs that entry in its row; one that finds
    // nothing leaves the row as it was.
    else if (code == CODE_NOT_FOUND && ref_locator.exists(digest))
      track_entry(digest, ref_locator[digest], 1);
    else if (code != CODE_NOT_FOUND)
      track_entry(digest, locator, 0);
  endfunction

  function automatic void check_verdict(logic [319:0] verdict);
    verdict_count++;
    case (verdict[319:316])
      CODE_NEW, CODE_DUPLICATE:                    check_lookup(verdict);
      CODE_DECREMENTED, CODE_FREED, CODE_NOT_FOUND: check_decrement(verdict);
      default: fail($sformatf("verdict with code %0d: %h", verdict[319:316], verdict));
    endcase
  endfunction

  // ========================================================================
  // Request and fill monitors
  // ========================================================================

  function automatic bit digest_in_flight(logic [255:0] digest);
    foreach (decrements_outstanding[index])
      if (decrements_outstanding[index].digest == digest)
        return 1;
    for (int lane = 0; lane < LANES; lane++)
      for (int ctx = 0; ctx < CONTEXTS; ctx++)
        foreach (expected_chunks[lane][ctx].items[index])
          if (expected_chunks[lane][ctx].items[index].digest == digest)
            return 1;
    return 0;
  endfunction

  function automatic void on_request(logic [511:0] request);
    requests_since_reset++;
    if (requests_since_reset <= 2 && request[511:508] != REQ_RANGE)
      fail($sformatf("request %0d after start-up is of type %0d, not RANGE", requests_since_reset, request[511:508]));
    if (request[511:508] == REQ_MISS) begin
      miss_count++;
      miss_tag_busy[request[257:256]] = 1;
      if (!digest_in_flight(request[255:0]))
        fail($sformatf("MISS for digest %h, which no operation in flight carries", request[255:0]));
    end
  endfunction

  function automatic void on_fill(logic [511:0] fill);
    case (fill[511:508])
      FILL_FILL: begin
        if (miss_tag_busy[fill[1:0]])
          miss_tag_busy[fill[1:0]] = 0;
        else
          fill_error_count++;
      end
      FILL_GRANT: begin
        grant_first.push_back(fill[31:0]);
        grant_size.push_back(int'(fill[63:32]));
        grants_since_reset++;
      end
      FILL_BLOOM_ROW: begin
        if (end_taken)
          fill_error_count++;
      end
      FILL_BLOOM_END: begin
        if (end_taken)
          fill_error_count++;
        end_taken = 1;
      end
      default:
        fill_error_count++;
    endcase
    if (!ports_may_open && grants_since_reset >= 2 && end_taken) begin
      ports_may_open    = 1;
      ports_may_open_at = cycle;
    end
  endfunction

  // ========================================================================
  // Latency assertion
  // ========================================================================

  function automatic bit pipeline_quiet();
    return ports_may_open && lanes_idle() && decrements_outstanding.size() == 0 && im.idle()
           && vd_idle >= 4 && req_idle >= 4 && fill_idle >= 4 && !latency_armed;
  endfunction

  function automatic void on_decrement_taken();
    decrement_t entry;
    logic [3:0] code;
    entry = decrement_queue.pop_front();
    decrement_offered = 0;
    decrement_waiting = 0;

    // Every decrement that needs no fetch and meets no contention is timed
    if (pipeline_quiet() && resident(entry.digest, entry.locator)) begin
      code            = ref_count[entry.locator] == 1 ? CODE_FREED : CODE_DECREMENTED;
      latency_verdict = {code, 28'h0, entry.locator, entry.digest};
      latency_edge    = cycle;
      latency_armed   = 1;
    end
    decrements_outstanding.push_back(entry);
  endfunction

  function automatic void check_latency();
    if (!latency_armed)
      return;
    if (cycle < latency_edge + 6 && vd_valid)
      fail($sformatf("verdict %0d cycles after the decrement was registered, expected 5", cycle - latency_edge - 1));
    if (cycle == latency_edge + 6) begin
      if (!vd_valid)
        fail("no verdict five cycles after a decrement that needs no fetch");
      else if (vd_data != latency_verdict)
        fail($sformatf("verdict five cycles after the decrement is %h, expected %h", vd_data, latency_verdict));
      latency_checks++;
      latency_armed = 0;
    end
  endfunction

  // ========================================================================
  // Latency run
  // ========================================================================

  function automatic bit engine_alone();
    return vd_idle >= 4 && req_idle >= 4 && fill_idle >= 4 && im.idle()
           && chunks_in_flight() + decrements_outstanding.size() == 1 && decrement_queue.size() == 0;
  endfunction

  // Cycles count from the first cycle in which a record register holds the
  // operation to the cycle in which vd_valid and vd_ready are both 1
  function automatic void probe_latency();
    bit first;
    bit second;
    if (latency_path < 0)
      return;
    first  = latency_path == LANES ? probe_decrement : probe_lane_first[latency_path];
    second = latency_path == LANES ? probe_decrement : probe_lane_second[latency_path];

    if (first && latency_first == 0) begin
      latency_first = cycle;
      if (!engine_alone())
        fail($sformatf("latency sample on path %0d met other traffic", latency_path));
    end
    if (second && latency_second == 0)
      latency_second = cycle;

    if (vd_valid && vd_ready) begin
      if (latency_first == 0 || latency_second == 0)
        fail($sformatf("verdict on vd before the record of path %0d was registered", latency_path));
      latency_end  = cycle;
      latency_data = vd_data;
      latency_path = -1;
    end
  endfunction

  // ========================================================================
  // Register counts
  // ========================================================================

  function automatic void clear_register_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_chunks_low[lane]  = 0;
      lane_chunks_high[lane] = 0;
      lane_beats[lane]       = 0;
      lane_dropped[lane]     = 0;
    end
    verdict_count    = 0;
    miss_count       = 0;
    fill_error_count = 0;
  endfunction

  // ========================================================================
  // Core reset of the bench side
  // ========================================================================

  task automatic on_core_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      beat_queue[lane].clear();
      beat_offered[lane] = 0;
      wr_valid[lane] <= 1'b0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        expected_chunks[lane][ctx].clear();
        builder[lane][ctx].start_stream();
        next_seq[lane][ctx]      = '0;
        stream_active[lane][ctx] = 0;
      end
    end
    decrement_queue.delete();
    decrements_outstanding.delete();
    decrement_offered = 0;
    dec_valid <= 1'b0;
    vd_ready  <= 1'b0;
    latency_armed = 0;
    grant_first.delete();
    grant_size.delete();
    grant_used           = 0;
    ranges_exhausted     = 0;
    grants_since_reset   = 0;
    end_taken            = 0;
    ports_may_open       = 0;
    init_done            = 0;
    requests_since_reset = 0;
    miss_tag_busy        = '{default: 0};
    clear_tracking();
    clear_register_counts();
    ref_resync();
  endtask

  // ========================================================================
  // Monitors, sampled at the rising edge
  // ========================================================================

  // Each output is reported once a reset, so that a run with a raised error
  // limit keeps a short log
  bit [7:0] reset_output_reported = '0;

  function automatic void check_reset_output(int index, string name, logic value, string phase);
    if (value !== 1'b0 && !reset_output_reported[index]) begin
      reset_output_reported[index] = 1'b1;
      fail($sformatf("%s is %b %s", name, value, phase));
    end
  endfunction

  function automatic void check_reset_outputs(string phase);
    for (int lane = 0; lane < LANES; lane++)
      check_reset_output(lane, $sformatf("wr%0d_ready", lane), wr_ready[lane], phase);
    check_reset_output(4, "dec_ready",     dec_ready,     phase);
    check_reset_output(5, "vd_valid",      vd_valid,      phase);
    check_reset_output(6, "im_req_valid",  im_req_valid,  phase);
    check_reset_output(7, "im_fill_ready", im_fill_ready, phase);
  endfunction

  function automatic void monitor_reset();
    if (!rst_n) begin
      reset_low_samples++;
      samples_since_release = 0;
      if (reset_low_samples == 1)
        reset_output_reported = '0;
      if (reset_low_samples >= RESET_ACT_SAMPLES) begin
        reset_seen    = 1;
        judge_outputs = 1;
        check_reset_outputs("while the core reset is applied");
      end
      return;
    end
    reset_low_samples = 0;
    if (!reset_seen || !judge_outputs)
      return;
    samples_since_release++;

    if (!init_done) begin
      if (im_fill_ready === 1'b1) begin
        init_done = 1;
        if (samples_since_release < 256)
          fail($sformatf("im_fill_ready rose %0d cycles after the core reset, before the row start-up ended",
                         samples_since_release));
      end
      else begin
        check_reset_outputs("during the start-up");
        if (samples_since_release > 320)
          fail("im_fill_ready did not rise within 320 cycles of the core reset");
      end
    end

    if (!ports_may_open) begin
      if (dec_ready !== 1'b0)
        fail("dec_ready rose before two GRANTs and the BLOOM_END were taken");
      if (vd_valid !== 1'b0)
        fail("vd_valid rose before two GRANTs and the BLOOM_END were taken");
      decrement_waiting = decrement_offered;
    end
    else if (decrement_waiting && cycle > ports_may_open_at + 16) begin
      fail("a decrement waiting at start-up was not taken within 16 cycles of the ports opening");
      decrement_waiting = 0;
    end
  endfunction

  function automatic void check_port_rules();
    if (rst_n && judge_outputs && reset_seen) begin
      if (vd_last_valid && !vd_last_ready) begin
        if (vd_valid !== 1'b1)
          fail("vd_valid fell before the verdict was taken");
        else if (vd_data !== vd_last_data)
          fail($sformatf("vd_data changed while held: %h became %h", vd_last_data, vd_data));
      end
      if (req_last_valid && !req_last_ready) begin
        if (im_req_valid !== 1'b1)
          fail("im_req_valid fell before the request was taken");
        else if (im_req_data !== req_last_data)
          fail($sformatf("im_req_data changed while held: %h became %h", req_last_data, im_req_data));
      end
    end
    vd_last_valid  = rst_n && vd_valid;
    vd_last_ready  = vd_ready;
    vd_last_data   = vd_data;
    req_last_valid = rst_n && im_req_valid;
    req_last_ready = im_req_ready;
    req_last_data  = im_req_data;
    vd_idle   = vd_valid ? 0 : vd_idle + 1;
    req_idle  = im_req_valid ? 0 : req_idle + 1;
    fill_idle = (im_fill_valid && im_fill_ready) ? 0 : fill_idle + 1;
  endfunction

  always @(posedge clk) begin
    bit progress;
    cycle++;
    monitor_reset();
    check_port_rules();
    progress = 0;

    if (rst_n && reset_seen && judge_outputs) begin
      check_latency();
      probe_latency();

      for (int lane = 0; lane < LANES; lane++) begin
        if (window_open && !wr_valid[lane])
          window_starved = 1;
        if (wr_valid[lane] && wr_ready[lane] && beat_offered[lane]) begin
          beat_t beat;
          beat = beat_queue[lane].pop();
          beat_offered[lane] = 0;
          progress = 1;
          if (beat.ctx == 2'd3)
            lane_dropped[lane]++;
          else begin
            lane_beats[lane]++;
            lane_chunks_high[lane] += int'(beat.closes);
            if (window_open)
              window_bytes += 16;
          end
        end
      end

      if (dec_valid && dec_ready && decrement_offered) begin
        on_decrement_taken();
        progress = 1;
      end
      if (vd_valid && vd_ready) begin
        check_verdict(vd_data);
        progress = 1;
      end
      if (im_req_valid && im_req_ready) begin
        on_request(im_req_data);
        progress = 1;
      end
      if (im_fill_valid && im_fill_ready) begin
        on_fill(im_fill_data);
        progress = 1;
      end

      if (progress || (lanes_idle() && decrement_queue.size() == 0 && decrements_outstanding.size() == 0))
        stall_cycles = 0;
      else begin
        stall_cycles++;
        if (stall_cycles > 60000)
          fail($sformatf("no transfer for 60000 cycles with %0d chunks and %0d decrements in flight",
                         chunks_in_flight(), decrements_outstanding.size() + decrement_queue.size()));
      end
    end
  end

  // ========================================================================
  // Drivers, at the falling edge
  // ========================================================================

  always @(negedge clk) begin
    if (core_reset_active || !reset_seen) begin
      // Inputs are driven by the reset and random-start code
    end
    else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (feed_on[lane] && beat_queue[lane].size() < 2)
          feed_lane(lane);
        if (!beat_offered[lane]) begin
          if (beat_queue[lane].size() > 0 && !chance(write_gap_percent)) begin
            wr_valid[lane]     <= 1'b1;
            wr_data[lane]      <= beat_queue[lane].items[0].data;
            wr_ctx[lane]       <= beat_queue[lane].items[0].ctx;
            wr_last[lane]      <= beat_queue[lane].items[0].last;
            beat_offered[lane] = 1;
          end
          else
            wr_valid[lane] <= 1'b0;
        end
      end

      if (decrement_rate > 0 && decrement_queue.size() == 0 && int'(next_random() % 10000) < decrement_rate)
        random_decrement();
      if (!decrement_offered) begin
        if (decrement_queue.size() > 0 && !chance(dec_gap_percent)) begin
          dec_valid <= 1'b1;
          dec_data  <= {decrement_queue[0].locator, decrement_queue[0].digest};
          decrement_offered = 1;
        end
        else
          dec_valid <= 1'b0;
      end

      vd_ready <= !vd_hold && chance(vd_ready_percent);
    end
  end

  // ========================================================================
  // Sequences
  // ========================================================================

  // The sequences live in a class, so that Verilator compiles each task once
  // instead of inlining it at every call.
  class bench_steps;

    // ======================================================================
    // Reset sequences
    // ======================================================================

    task automatic core_reset_begin();
      @(negedge clk);
      rst_n <= 1'b0;
      core_reset_active = 1;
      on_core_reset();
    endtask

    task automatic core_reset_end();
      @(negedge clk);
      rst_n <= 1'b1;
      core_reset_active = 0;
    endtask

    task automatic core_reset(int cycles);
      core_reset_begin();
      repeat (cycles - 1)
        @(negedge clk);
      core_reset_end();
    endtask

    task automatic ring_reset_begin();
      @(negedge ring_clk);
      ring_rst_n <= 1'b0;
    endtask

    task automatic ring_reset_end();
      @(negedge ring_clk);
      ring_rst_n <= 1'b1;
    endtask

    task automatic ring_reset(int cycles);
      ring_reset_begin();
      repeat (cycles - 1)
        @(negedge ring_clk);
      ring_reset_end();
    endtask

    task automatic idle_inputs();
      for (int lane = 0; lane < LANES; lane++) begin
        wr_valid[lane] <= 1'b0;
        wr_data[lane]  <= '0;
        wr_ctx[lane]   <= '0;
        wr_last[lane]  <= 1'b0;
      end
      dec_valid <= 1'b0;
      dec_data  <= '0;
      vd_ready  <= 1'b0;
    endtask

    // Both resets at once, then wait for the ports to open
    task automatic power_on();
      idle_inputs();
      fork
        core_reset(20);
        ring_reset(6);
      join
      wait_ports_open(5000);
    endtask

    task automatic wait_ports_open(int limit);
      int waited = 0;
      while (!ports_may_open || !init_done) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail("the ports did not open after the core reset");
          return;
        end
      end
      repeat (20)
        @(posedge clk);
    endtask

    // ======================================================================
    // Waiting helpers
    // ======================================================================

    task automatic wait_cycles(int count);
      repeat (count)
        @(posedge clk);
    endtask

    task automatic wait_chunk(int id, output logic [319:0] verdict);
      int waited = 0;
      while (!chunk_verdicts.exists(id)) begin
        @(posedge clk);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("chunk %0d got no verdict", id));
          return;
        end
      end
      verdict = chunk_verdicts[id];
    endtask

    task automatic wait_decrement(int id, output logic [319:0] verdict);
      int waited = 0;
      while (!decrement_verdicts.exists(id)) begin
        @(posedge clk);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("decrement %0d got no verdict", id));
          return;
        end
      end
      verdict = decrement_verdicts[id];
    endtask

    task automatic drain(int limit);
      int waited = 0;
      while (!lanes_idle() || decrement_queue.size() > 0 || decrements_outstanding.size() > 0
             || !im.idle() || im.updates_unmatched() > 0 || vd_valid || im_req_valid) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic did not drain: %0d chunks, %0d decrements, %0d updates unmatched, index manager idle %b",
                         chunks_in_flight(), decrements_outstanding.size() + decrement_queue.size(),
                         im.updates_unmatched(), im.idle()));
          return;
        end
      end
      wait_cycles(20);
    endtask

    task automatic stop_traffic(int limit);
      feed_finish    = 1;
      decrement_rate = 0;
      drain(limit);
      for (int lane = 0; lane < LANES; lane++)
        feed_on[lane] = 0;
      feed_finish = 0;
    endtask

    // ======================================================================
    // Register checks over the ring
    // ======================================================================

    task automatic read_register(logic [2:0] node, logic [3:0] register, output logic [31:0] value);
      bit was_lost;
      ring.access(node, 1'b0, register, '0, value, was_lost);
      if (was_lost)
        fail($sformatf("ring read of node %0d register %0d was lost without a ring reset", node, register));
    endtask

    task automatic write_register(logic [2:0] node, logic [3:0] register);
      logic [31:0] value;
      bit was_lost;
      ring.access(node, 1'b1, register, 32'(next_random()), value, was_lost);
      if (was_lost)
        fail($sformatf("ring write of node %0d register %0d was lost without a ring reset", node, register));
    endtask

    function automatic void expect_register(string name, int node, logic [31:0] value, longint expected);
      if (value !== 32'(expected))
        fail($sformatf("register %s of node %0d reads %0d (%h), expected %0d", name, node, value, value, expected));
    endfunction

    // Exact values, with the engine quiet
    task automatic check_registers(bit unknown = 0);
      int          ids[$];
      logic [31:0] values[$];
      logic [31:0] value;
      bit          was_lost;

      for (int lane = 0; lane < LANES; lane++) begin
        ids.push_back(ring.post(3'(lane), 1'b0, REG_CHUNKS,  '0));
        ids.push_back(ring.post(3'(lane), 1'b0, REG_DROPPED, '0));
        ids.push_back(ring.post(3'(lane), 1'b0, REG_BEATS,   '0));
      end
      ids.push_back(ring.post(NODE_TOP, 1'b0, REG_STATUS,      '0));
      ids.push_back(ring.post(NODE_TOP, 1'b0, REG_VERDICTS,    '0));
      ids.push_back(ring.post(NODE_TOP, 1'b0, REG_MISSES,      '0));
      ids.push_back(ring.post(NODE_TOP, 1'b0, REG_FILL_ERRORS, '0));
      if (unknown) begin
        ids.push_back(ring.post(3'(3),    1'b0, 4'd3,  '0));
        ids.push_back(ring.post(3'(1),    1'b0, 4'd12, '0));
        ids.push_back(ring.post(NODE_TOP, 1'b0, 4'd9,  '0));
        ids.push_back(ring.post(3'(6),    1'b0, 4'd0,  '0));
      end
      foreach (ids[index]) begin
        ring.wait_result(ids[index], value, was_lost);
        if (was_lost)
          fail("ring read lost without a ring reset");
        values.push_back(value);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_chunks_low[lane] != lane_chunks_high[lane])
          fail($sformatf("lane %0d: %0d chunks closed but %0d verdicts", lane, lane_chunks_high[lane], lane_chunks_low[lane]));
        expect_register("chunks",        lane, values[3*lane],     lane_chunks_low[lane]);
        expect_register("dropped_beats", lane, values[3*lane + 1], lane_dropped[lane]);
        expect_register("beats",         lane, values[3*lane + 2], lane_beats[lane]);
      end
      expect_register("status",             NODE_TOP, values[12], 15);
      expect_register("verdicts",           NODE_TOP, values[13], verdict_count);
      expect_register("misses",             NODE_TOP, values[14], miss_count);
      expect_register("fill_errors",        NODE_TOP, values[15], fill_error_count);
      if (unknown) begin
        expect_register("unknown register 3",  3,        values[16], 0);
        expect_register("unknown register 12", 1,        values[17], 0);
        expect_register("unknown register 9",  NODE_TOP, values[18], 0);
      end
    endtask

    // Clear every counter, with the engine quiet
    task automatic clear_registers();
      for (int lane = 0; lane < LANES; lane++) begin
        write_register(3'(lane), REG_CHUNKS);
        write_register(3'(lane), REG_DROPPED);
        write_register(3'(lane), REG_BEATS);
      end
      write_register(NODE_TOP, REG_STATUS);
      write_register(NODE_TOP, REG_VERDICTS);
      write_register(NODE_TOP, REG_MISSES);
      write_register(NODE_TOP, REG_FILL_ERRORS);
      wait_cycles(20);
      clear_register_counts();
    endtask

    task automatic clear_one_register(logic [2:0] node, logic [3:0] register);
      write_register(node, register);
      wait_cycles(20);
      if (node == NODE_TOP) begin
        case (register)
          REG_VERDICTS: verdict_count    = 0;
          REG_MISSES:   miss_count       = 0;
          default:      fill_error_count = 0;
        endcase
      end
      else begin
        case (register)
          REG_CHUNKS: begin
            lane_chunks_low[node]  = 0;
            lane_chunks_high[node] = 0;
          end
          REG_DROPPED: lane_dropped[node] = 0;
          default:     lane_beats[node]   = 0;
        endcase
      end
      check_registers();
    endtask

    // A value read in traffic lies between the counts at the start and the end of the read
    task automatic check_register_in_traffic(logic [2:0] node, logic [3:0] register);
      longint      low;
      longint      high;
      logic [31:0] value;
      low = register_count(node, register, 0);
      read_register(node, register, value);
      high = register_count(node, register, 1);
      if (value < low || value > high)
        fail($sformatf("node %0d register %0d reads %0d in traffic, outside %0d to %0d", node, register, value, low, high));
    endtask

    function automatic longint register_count(logic [2:0] node, logic [3:0] register, bit upper);
      if (node < NODE_TOP) begin
        case (register)
          REG_CHUNKS:  return upper ? lane_chunks_high[node] : lane_chunks_low[node];
          REG_DROPPED: return lane_dropped[node];
          default:     return lane_beats[node];
        endcase
      end
      case (register)
        REG_VERDICTS: return upper ? verdict_count + 1 : verdict_count;
        REG_MISSES:   return upper ? miss_count + 4 : miss_count;
        default:      return fill_error_count;
      endcase
    endfunction

    // ======================================================================
    // End of run
    // ======================================================================

    task automatic check_index();
      logic [31:0] locator;
      int          entries;
      entries = 0;
      if (im.first_entry(locator)) begin
        do begin
          entries++;
          if (!ref_digest.exists(locator))
            fail($sformatf("index manager holds locator %h, the reference does not", locator));
          else if (ref_digest[locator] != im.entry_digest[locator] || ref_count[locator] != im.entry_count[locator])
            fail($sformatf("locator %h: index manager holds digest %h count %0d, reference digest %h count %0d",
                           locator, im.entry_digest[locator], im.entry_count[locator],
                           ref_digest[locator], ref_count[locator]));
        end while (im.next_entry(locator));
      end
      if (entries != ref_digest.size()) begin
        foreach (ref_digest[missing])
          if (!im.holds(missing))
            fail($sformatf("the reference holds locator %h (digest %h count %0d), the index manager does not",
                           missing, ref_digest[missing], ref_count[missing]));
        fail($sformatf("index manager holds %0d entries, the reference %0d", entries, ref_digest.size()));
      end
      if (im.ranges_requested != 2 + ranges_exhausted)
        fail($sformatf("%0d RANGE requests since the reset, expected %0d (two plus %0d ranges used up)",
                       im.ranges_requested, 2 + ranges_exhausted, ranges_exhausted));
    endtask

    task automatic finish_run();
      stop_traffic(200000);
      check_index();
      check_registers();
      note($sformatf("%0d verdicts, %0d misses, %0d decrement latency checks, %0d ring frames, index of %0d entries",
                     verdict_count, miss_count, latency_checks, ring.frames_checked, ref_digest.size()));
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // ======================================================================
    // Directed messages
    // ======================================================================

    task automatic load_messages();
      tb_gear::chunk_builder hasher;
      int                    length;
      hasher = new();
      $readmemh("tests/cases/collisions.hex", case_beats);
      for (int message = 0; message < MESSAGES; message++) begin
        hasher.start_stream();
        for (int index = 0; index < 48; index++)
          void'(hasher.add(case_beats[3*message + index / 16][8*(index % 16) +: 8], index == 47));
        hasher.take(message_digest[message], length);
      end
      if (key_of(message_digest[MSG_A1]) != key_of(message_digest[MSG_A2])
          || key_of(message_digest[MSG_B1]) != key_of(message_digest[MSG_B2])
          || message_digest[MSG_C1][7:0] != message_digest[MSG_C2][7:0]
          || message_digest[MSG_D1][63:56] != message_digest[MSG_D2][63:56])
        fail("tests/cases/collisions.hex does not hold the colliding messages");
    endtask

    task automatic load_cover();
      tb_gear::chunk_builder hasher;
      int                    length;
      bit                    covered [4][64];
      hasher  = new();
      covered = '{default: '{default: 0}};
      $readmemh("tests/cases/bloom_cover.hex", cover_beats);
      for (int message = 0; message < COVER_MESSAGES; message++) begin
        hasher.start_stream();
        for (int index = 0; index < 48; index++)
          void'(hasher.add(cover_beats[3*message + index / 16][8*(index % 16) +: 8], index == 47));
        hasher.take(cover_digest[message], length);
        for (int partition = 0; partition < 4; partition++)
          covered[partition][cover_digest[message][14*partition + 8 +: 6]] = 1;
      end
      for (int partition = 0; partition < 4; partition++)
        for (int position = 0; position < 64; position++)
          if (!covered[partition][position])
            fail($sformatf("tests/cases/bloom_cover.hex leaves bit %0d of bloom partition %0d unused",
                           position, partition));
    endtask

    task automatic lookup(int lane, int ctx, int message, output logic [319:0] verdict);
      wait_chunk(send_message(lane, ctx, message), verdict);
    endtask

    // Directed decrements start from an idle pipeline, so that the latency
    // assertion applies to those that find their entry in the cache
    task automatic decrement(logic [255:0] digest, logic [31:0] locator, output logic [319:0] verdict);
      int waited = 0;
      while (!pipeline_quiet() && waited < 50) begin
        @(posedge clk);
        waited++;
      end
      wait_decrement(send_decrement(digest, locator), verdict);
    endtask

    function automatic void expect_verdict(string what, logic [319:0] verdict, logic [3:0] code, logic [31:0] locator);
      if (verdict[319:316] != code || verdict[287:256] != locator)
        fail($sformatf("%s: code %0d locator %h, expected code %0d locator %h",
                       what, verdict[319:316], verdict[287:256], code, locator));
    endfunction

    function automatic void expect_misses(string what, int message, int count);
      if (im.misses_for(message_digest[message]) != count)
        fail($sformatf("%s: %0d MISS requests, expected %0d", what, im.misses_for(message_digest[message]), count));
    endfunction

    task automatic expect_count(string what, logic [31:0] locator, longint count);
      int waited = 0;
      while (im.updates_unmatched() > 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (im.count_of(locator) != count)
        fail($sformatf("%s: index manager count of locator %h is %0d, expected %0d",
                       what, locator, im.count_of(locator), count));
    endtask

    // A verdict held at the port stops issue, so records queued behind it
    // issue in consecutive slots once vd_ready returns.
    task automatic hold_verdicts_begin(output int blocker);
      vd_hold = 1;
      blocker = send_decrement(random_digest(), 32'(next_random()));
      wait_cycles(200);
    endtask

    task automatic hold_verdicts_end(int blocker);
      logic [319:0] verdict;
      wait_cycles(400);
      vd_hold = 0;
      wait_decrement(blocker, verdict);
      expect_verdict("decrement of an unknown digest", verdict, CODE_NOT_FOUND, verdict[287:256]);
    endtask

    // The second block of chunk A, 80 bytes, waits for the engine until about
    // 130 cycles after A's last beat, with the chunker empty from cycle 80.
    // Chunk B, written STAGE_GAP cycles after that beat, reaches the chunker
    // inside the wait, so its one block must start as A's last block ends.
    task automatic check_engine_busy(int lane, int ctx);
      logic [319:0] verdict;
      int           first_id;
      int           second_id;
      int           misses;
      int           spacing;

      for (int attempt = 0; attempt < 3; attempt++) begin
        wait_alone();
        misses = im.miss_total;
        for (int beat = 0; beat < 5; beat++)
          queue_beat(lane, ctx, {next_random(), next_random()}, beat == 4);
        first_id = last_chunk_id(lane, ctx);
        while (!beats_sent())
          @(posedge clk);

        wait_cycles(STAGE_GAP);
        for (int beat = 0; beat < 3; beat++)
          queue_beat(lane, ctx, {next_random(), next_random()}, beat == 2);
        second_id = last_chunk_id(lane, ctx);
        wait_chunk(first_id, verdict);
        wait_chunk(second_id, verdict);

        // A fetch adds its own delay to one of the verdicts
        if (im.miss_total == misses) begin
          spacing = int'(chunk_verdict_at[second_id] - chunk_verdict_at[first_id]);
          if (spacing != BLOCK_CYCLES)
            fail($sformatf("lane %0d context %0d: a one-block chunk staged behind a chunk waiting for the engine gave its verdict %0d cycles after it, expected %0d",
                           lane, ctx, spacing, BLOCK_CYCLES));
          return;
        end
      end
      fail($sformatf("lane %0d context %0d: every chunk pair of the hashing-rate check needed a fetch", lane, ctx));
    endtask

    // ======================================================================
    // Tests
    // ======================================================================

    task automatic start_feeding(int first_lane, int last_lane);
      for (int lane = first_lane; lane <= last_lane; lane++)
        feed_on[lane] = 1;
    endtask

    task automatic wait_until_open_or_fail();
      int waited = 0;
      while (!init_done) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("the core reset did not finish");
          return;
        end
      end
    endtask

    // ----------------------------------------------------------------------
    // Sustained workload and throughput
    // ----------------------------------------------------------------------

    // The figure is the bytes accepted on the write ports over a window that
    // starts 3,000 cycles after the ports open, divided by the window's
    // simulated time. Every lane offers a beat in every cycle of the window
    // (checked), so the staging buffers stay full and the accepted bytes equal
    // the bytes hashed, to within one staging ring a context.
    task automatic test_workload();
      real    window_start;
      real    window_ns;
      real    throughput;
      int     window_cycles;

      time_limit_us     = 200.0;
      window_cycles     = 20000;
      void'($value$plusargs("window=%d", window_cycles));
      long_beats_min    = 1024;
      long_beats_max    = 4096;
      duplicate_percent = 25;
      decrement_rate    = 5;
      bogus_percent     = 10;
      other_percent     = 0;
      power_on();

      // A stream of zeros on one context reaches the 32 KiB chunk limit
      stream_seed[3][2]     = '0;
      stream_length[3][2]   = 2100;
      stream_position[3][2] = 0;
      stream_active[3][2]   = 1;
      start_feeding(0, LANES - 1);
      wait_cycles(3000);

      window_open  = 1;
      window_bytes = 0;
      window_start = $realtime;
      fork
        wait_cycles(window_cycles);
        begin
          for (int read = 0; read < 8; read++) begin
            check_register_in_traffic(3'(read % LANES), REG_BEATS);
            check_register_in_traffic(3'(read % LANES), REG_CHUNKS);
            check_register_in_traffic(NODE_TOP, REG_VERDICTS);
          end
        end
      join
      window_open = 0;
      window_ns   = $realtime - window_start;

      if (window_starved)
        fail("a write port was left idle during the throughput window");
      throughput = real'(window_bytes) / window_ns * 1000.0;
      $display("FIGURE throughput_mbps %0.1f", throughput);
      $display("FIGURE window_start_ns %0.1f", window_start);
      $display("FIGURE window_end_ns %0.1f", window_start + window_ns);
      note($sformatf("%0d bytes accepted in %0.1f ns", window_bytes, window_ns));
    endtask

    // ----------------------------------------------------------------------
    // Directed cases of the design reviews
    // ----------------------------------------------------------------------

    task automatic test_directed();
      logic [319:0] verdict;
      logic [319:0] second;
      logic [31:0]  locator;
      logic [31:0]  locator_b1;
      logic [31:0]  locator_b2;
      logic [31:0]  value;
      logic [31:0]  locators [MESSAGES];
      logic [511:0] fill;
      logic [255:0] decoy;
      int           blocker;
      int           first_id;
      int           second_id;
      int           probe_id;
      int           waiting_id;
      int           slot;
      int           misses;
      int           ids[$];
      int           cover_ids[$];
      logic [31:0]  cover_locators[$];
      int           cover_misses[$];

      time_limit_us = 300.0;
      load_messages();
      im.decoys.push_back(message_digest[MSG_X]);
      im.decoys.push_back(message_digest[MSG_A2]);

      // Decoys that set three of the four bloom bits of P and of Q, so that
      // each of them is negative in one partition only
      decoy = message_digest[MSG_P];
      decoy[14*2 + 8 +: 6] = decoy[14*2 + 8 +: 6] ^ 6'd1;
      im.decoys.push_back(decoy);
      decoy = message_digest[MSG_Q];
      decoy[8 +: 6] = decoy[8 +: 6] ^ 6'd1;
      im.decoys.push_back(decoy);

      // Locators with high bits set, so that a lost locator bit is seen
      im.next_locator = 32'hA5A4_0000;
      im.range_size   = 16;
      im.hold_grants = 1;
      im.hold_end    = 1;

      // Start-up with the GRANTs and the BLOOM_END held back
      idle_inputs();
      fork
        core_reset(20);
        ring_reset(6);
      join
      wait_until_open_or_fail();
      wait_cycles(40);
      read_register(NODE_TOP, REG_STATUS, value);
      expect_register("status before the GRANTs", NODE_TOP, value, 1);
      probe_id   = send_message(2, 0, MSG_P);
      waiting_id = send_decrement(random_digest(), 32'(next_random()));
      wait_cycles(400);
      im.release_grants();
      while (grants_since_reset < 2)
        @(posedge clk);
      wait_cycles(40);
      read_register(NODE_TOP, REG_STATUS, value);
      expect_register("status before the BLOOM_END", NODE_TOP, value, 3);
      wait_cycles(200);
      if (chunk_verdicts.exists(probe_id) || decrement_verdicts.exists(waiting_id))
        fail("a verdict left before the BLOOM_END");
      im.release_end();
      wait_chunk(probe_id, verdict);
      expect_verdict("first lookup after start-up", verdict, CODE_NEW, verdict[287:256]);
      expect_misses("first lookup after start-up", MSG_P, 0);
      wait_decrement(waiting_id, verdict);
      expect_verdict("decrement waiting at start-up", verdict, CODE_NOT_FOUND, verdict[287:256]);
      read_register(NODE_TOP, REG_STATUS, value);
      expect_register("status after start-up", NODE_TOP, value, 15);

      // Fills that must be ignored: image rows after the BLOOM_END, unknown
      // types and a FILL for a tag that is not outstanding
      for (int partition = 0; partition < 4; partition++) begin
        fill = '0;
        fill[511:508] = FILL_BLOOM_ROW;
        fill[73:72]   = 2'(partition);
        fill[71:64]   = message_digest[MSG_Q][14*partition +: 8];
        fill[63:0]    = '1;
        im.push_raw_fill(fill);
      end
      fill = {4'd0, 508'(next_random())};
      im.push_raw_fill(fill);
      fill = {4'd7, 508'(next_random())};
      im.push_raw_fill(fill);
      fill = '0;
      fill[511:508] = FILL_FILL;
      fill[1:0]     = 2'd1;
      fill[4]       = 1'b1;
      fill[63:32]   = 32'(next_random());
      fill[95:64]   = 32'd1;
      im.push_raw_fill(fill);
      wait_cycles(100);
      lookup(1, 2, MSG_Q, verdict);
      expect_verdict("lookup under ignored image rows", verdict, CODE_NEW, verdict[287:256]);
      expect_misses("lookup under ignored image rows", MSG_Q, 0);

      // Two lanes look up one absent digest in consecutive slots
      hold_verdicts_begin(blocker);
      first_id  = send_message(0, 0, MSG_X);
      second_id = send_message(1, 0, MSG_X);
      hold_verdicts_end(blocker);
      wait_chunk(first_id, verdict);
      wait_chunk(second_id, second);
      if (!((verdict[319:316] == CODE_NEW && second[319:316] == CODE_DUPLICATE)
            || (verdict[319:316] == CODE_DUPLICATE && second[319:316] == CODE_NEW))
          || verdict[287:256] != second[287:256])
        fail($sformatf("back-to-back lookups of one absent digest gave codes %0d and %0d, locators %h and %h",
                       verdict[319:316], second[319:316], verdict[287:256], second[287:256]));
      expect_misses("back-to-back lookups of one absent digest", MSG_X, 1);
      expect_count("back-to-back lookups of one absent digest", verdict[287:256], 2);

      // New chunks in consecutive slots sharing a bloom word, then a bucket row
      hold_verdicts_begin(blocker);
      first_id  = send_message(0, 1, MSG_C1);
      second_id = send_message(1, 1, MSG_C2);
      hold_verdicts_end(blocker);
      wait_chunk(first_id, verdict);
      wait_chunk(second_id, second);
      expect_verdict("C1 in consecutive slots", verdict, CODE_NEW, verdict[287:256]);
      expect_verdict("C2 in consecutive slots", second, CODE_NEW, second[287:256]);
      locators[MSG_C1] = verdict[287:256];
      locators[MSG_C2] = second[287:256];
      hold_verdicts_begin(blocker);
      first_id  = send_message(2, 1, MSG_D1);
      second_id = send_message(3, 1, MSG_D2);
      hold_verdicts_end(blocker);
      wait_chunk(first_id, verdict);
      wait_chunk(second_id, second);
      expect_verdict("D1 in consecutive slots", verdict, CODE_NEW, verdict[287:256]);
      expect_verdict("D2 in consecutive slots", second, CODE_NEW, second[287:256]);
      locators[MSG_D1] = verdict[287:256];
      locators[MSG_D2] = second[287:256];
      for (int message = MSG_C1; message <= MSG_D2; message++) begin
        lookup(message - MSG_C1, 2, message, verdict);
        expect_verdict("repeat lookup after consecutive inserts", verdict, CODE_DUPLICATE, locators[message]);
        expect_misses("repeat lookup after consecutive inserts", message, 0);
      end

      // Decrement of an incremented count
      decrement(message_digest[MSG_C1], locators[MSG_C1], verdict);
      expect_verdict("decrement of an incremented count", verdict, CODE_DECREMENTED, locators[MSG_C1]);
      expect_count("decrement of an incremented count", locators[MSG_C1], 1);

      // A false tag hit, undone with the stored chunk's digest and locator
      lookup(0, 0, MSG_A1, verdict);
      expect_verdict("A1", verdict, CODE_NEW, verdict[287:256]);
      locator = verdict[287:256];
      lookup(1, 0, MSG_A2, verdict);
      expect_verdict("A2 with the bucket row and tag of A1", verdict, CODE_DUPLICATE, locator);
      if (verdict[255:0] != message_digest[MSG_A2])
        fail("the false tag hit does not carry its own digest");
      expect_misses("A2 with the bucket row and tag of A1", MSG_A2, 0);
      expect_count("false tag hit", locator, 2);
      decrement(message_digest[MSG_A1], locator, verdict);
      expect_verdict("undo of a false tag hit", verdict, CODE_DECREMENTED, locator);
      expect_count("undo of a false tag hit", locator, 1);

      // A fill that finds nothing leaves the row: the A1 entry, which A2's
      // tag matches under another locator, stays and is freed without a MISS
      misses = im.misses_for(message_digest[MSG_A1]);
      decrement(message_digest[MSG_A2], ~locator, verdict);
      expect_verdict("A2, never stored, with another locator", verdict, CODE_NOT_FOUND, ~locator);
      expect_misses("A2, never stored, with another locator", MSG_A2, 1);
      decrement(message_digest[MSG_A1], locator, verdict);
      expect_verdict("A1 after a fill that found nothing on its row", verdict, CODE_FREED, locator);
      expect_misses("A1 after a fill that found nothing on its row", MSG_A1, misses);

      // An insert replaces the entry with its tag
      lookup(2, 0, MSG_B1, verdict);
      expect_verdict("B1", verdict, CODE_NEW, verdict[287:256]);
      locator_b1 = verdict[287:256];
      lookup(3, 0, MSG_B2, verdict);
      expect_verdict("B2 with the bucket row and tag of B1", verdict, CODE_NEW, verdict[287:256]);
      locator_b2 = verdict[287:256];
      expect_misses("B2 with the bucket row and tag of B1", MSG_B2, 0);
      lookup(0, 1, MSG_B1, verdict);
      expect_verdict("B1 after B2 took its tag", verdict, CODE_DUPLICATE, locator_b2);
      expect_misses("B1 after B2 took its tag", MSG_B1, 0);
      expect_count("B1 after B2 took its tag", locator_b2, 2);
      expect_count("B1 after B2 took its tag", locator_b1, 1);
      decrement(message_digest[MSG_B2], locator_b2, verdict);
      expect_verdict("undo of the B1 tag hit", verdict, CODE_DECREMENTED, locator_b2);
      decrement(message_digest[MSG_B2], locator_b1, verdict);
      expect_verdict("B2 decrement with another locator", verdict, CODE_NOT_FOUND, locator_b1);
      expect_misses("B2 decrement with another locator", MSG_B2, 1);
      expect_count("B2 decrement with another locator", locator_b2, 1);
      expect_count("B2 decrement with another locator", locator_b1, 1);
      decrement(message_digest[MSG_B1], locator_b1, verdict);
      expect_verdict("B1 decrement behind the B2 entry", verdict, CODE_FREED, locator_b1);
      expect_misses("B1 decrement behind the B2 entry", MSG_B1, 1);

      // The FREED emptied the tag's entry. A fill that finds B2 under
      // another locator installs B2's entry, which the lookup then hits
      // without a MISS.
      decrement(message_digest[MSG_B2], locator_b1, verdict);
      expect_verdict("B2 decrement with the freed B1 locator", verdict, CODE_NOT_FOUND, locator_b1);
      expect_misses("B2 decrement with the freed B1 locator", MSG_B2, 2);
      lookup(1, 1, MSG_B2, verdict);
      expect_verdict("B2 after B1 was freed", verdict, CODE_DUPLICATE, locator_b2);
      expect_misses("B2 on the entry that its NOT_FOUND installed", MSG_B2, 2);

      // Victim choice in a full bucket row
      slot = 0;
      for (int victim = 0; victim < 8; victim++) begin
        lookup(slot % LANES, slot % CONTEXTS, MSG_V0 + victim, verdict);
        slot++;
        expect_verdict("filling a bucket row", verdict, CODE_NEW, verdict[287:256]);
        locators[MSG_V0 + victim] = verdict[287:256];
      end
      for (int victim = 0; victim < 8; victim++)
        if (victim != 1) begin
          lookup(slot % LANES, slot % CONTEXTS, MSG_V0 + victim, verdict);
          slot++;
          expect_verdict("raising counts in a full row", verdict, CODE_DUPLICATE, locators[MSG_V0 + victim]);
        end
      lookup(0, 0, MSG_V0 + 8, verdict);
      expect_verdict("insert into a full row", verdict, CODE_NEW, verdict[287:256]);
      locators[MSG_V0 + 8] = verdict[287:256];
      lookup(1, 0, MSG_V0 + 1, verdict);
      expect_verdict("victim of the lowest count", verdict, CODE_DUPLICATE, locators[MSG_V0 + 1]);
      expect_misses("victim of the lowest count", MSG_V0 + 1, 1);
      lookup(2, 0, MSG_V0 + 8, verdict);
      expect_verdict("fill into a full row", verdict, CODE_DUPLICATE, locators[MSG_V0 + 8]);
      expect_misses("fill into a full row", MSG_V0 + 8, 1);
      lookup(3, 0, MSG_V0, verdict);
      expect_verdict("victim of the lowest entry among equal counts", verdict, CODE_DUPLICATE, locators[MSG_V0]);
      expect_misses("victim of the lowest entry among equal counts", MSG_V0, 1);
      lookup(0, 1, MSG_V0 + 2, verdict);
      expect_misses("entry that stayed", MSG_V0 + 2, 0);
      for (int step = 0; step < 2; step++) begin
        decrement(message_digest[MSG_V0 + 3], locators[MSG_V0 + 3], verdict);
        expect_verdict("freeing an entry of a full row", verdict, step == 0 ? CODE_DECREMENTED : CODE_FREED,
                       locators[MSG_V0 + 3]);
      end
      lookup(1, 1, MSG_V0 + 9, verdict);
      expect_verdict("insert into a freed entry", verdict, CODE_NEW, verdict[287:256]);
      locators[MSG_V0 + 9] = verdict[287:256];
      foreach (ids[index])
        ids.delete(index);
      for (int victim = 0; victim < 10; victim++)
        if (victim != 3 && victim != 8) begin
          lookup(slot % LANES, slot % CONTEXTS, MSG_V0 + victim, verdict);
          slot++;
          expect_verdict("lookup after the freed entry was reused", verdict, CODE_DUPLICATE, locators[MSG_V0 + victim]);
        end
      expect_misses("entries of the full row", MSG_V0 + 1, 1);
      expect_misses("entries of the full row", MSG_V0 + 9, 0);
      expect_misses("entries of the full row", MSG_V0, 1);
      for (int victim = 2; victim < 8; victim++)
        expect_misses("entries of the full row", MSG_V0 + victim, 0);

      // Stored chunks that between them read every bloom bit. The second
      // lookup of each must hit its own entry without a MISS.
      load_cover();
      for (int message = 0; message < COVER_MESSAGES; message++)
        cover_ids.push_back(send_cover(message % LANES, message % CONTEXTS, message));
      foreach (cover_ids[message]) begin
        wait_chunk(cover_ids[message], verdict);
        expect_verdict("first lookup of a bloom cover message", verdict, CODE_NEW, verdict[287:256]);
        cover_locators.push_back(verdict[287:256]);
        cover_misses.push_back(im.misses_for(cover_digest[message]));
      end
      cover_ids.delete();
      for (int message = 0; message < COVER_MESSAGES; message++)
        cover_ids.push_back(send_cover((message + 1) % LANES, message % CONTEXTS, message));
      foreach (cover_ids[message]) begin
        wait_chunk(cover_ids[message], verdict);
        expect_verdict("second lookup of a bloom cover message", verdict, CODE_DUPLICATE, cover_locators[message]);
        if (im.misses_for(cover_digest[message]) != cover_misses[message])
          fail($sformatf("second lookup of bloom cover message %0d sent a MISS", message));
      end

      // Count saturation at 255
      for (int round = 0; round < 22; round++)
        for (int lane = 0; lane < LANES; lane++)
          for (int ctx = 0; ctx < CONTEXTS; ctx++)
            ids.push_back(send_message(lane, ctx, MSG_S));
      foreach (ids[index])
        wait_chunk(ids[index], verdict);
      locator = chunk_verdicts[ids[0]][287:256];
      expect_misses("lookups past a count of 255", MSG_S, 0);
      expect_count("lookups past a count of 255", locator, 264);
      for (int step = 0; step < 15; step++) begin
        decrement(message_digest[MSG_S], locator, verdict);
        expect_verdict("decrement from a saturated count", verdict, CODE_DECREMENTED, locator);
      end
      expect_misses("decrements from a saturated count", MSG_S, 10);
      expect_count("decrements from a saturated count", locator, 249);

      // Beats of context 3 between the beats of a stream
      queue_beat(1, 0, {next_random(), next_random()}, 0);
      queue_beat(1, 3, {next_random(), next_random()}, 0);
      queue_beat(1, 0, {next_random(), next_random()}, 0);
      queue_beat(1, 3, {next_random(), next_random()}, 1);
      queue_beat(1, 0, {next_random(), next_random()}, 1);
      wait_chunk(last_chunk_id(1, 0), verdict);
      expect_verdict("stream with context 3 beats dropped", verdict, CODE_NEW, verdict[287:256]);

      // Streams that reach an idle context while the previous chunk is still
      // being padded, at gaps that place the first new bytes along the padding
      for (int gap = 0; gap <= 64; gap += 8) begin
        for (int lane = 0; lane < LANES; lane++)
          for (int ctx = 0; ctx < CONTEXTS; ctx++)
            queue_beat(lane, ctx, {next_random(), next_random()}, 1);
        while (!beats_sent())
          @(posedge clk);
        wait_cycles(gap);
        for (int lane = 0; lane < LANES; lane++)
          for (int ctx = 0; ctx < CONTEXTS; ctx++)
            for (int beat = 0; beat < 2; beat++)
              queue_beat(lane, ctx, {next_random(), next_random()}, beat == 1);
        drain(20000);
      end

      // Hashing rate behind a padded chunk
      for (int ctx = 0; ctx < CONTEXTS; ctx++)
        check_engine_busy(0, ctx);

      drain(20000);
      if (latency_checks < 5)
        fail($sformatf("only %0d decrements met the conditions of the latency assertion", latency_checks));

      // Writes to unknown registers and nodes change nothing
      write_register(3'(2), 4'd7);
      write_register(NODE_TOP, 4'd11);
      write_register(3'(6), 4'd1);
      wait_cycles(20);
      check_registers(1);

      // A write clears its own counter and leaves the others
      queue_beat(0, 3, {next_random(), next_random()}, 0);
      queue_beat(0, 3, {next_random(), next_random()}, 1);
      while (beat_queue[0].size() > 0)
        @(posedge clk);
      wait_cycles(20);
      clear_one_register(3'(0), REG_CHUNKS);
      clear_one_register(3'(0), REG_DROPPED);
      clear_one_register(3'(0), REG_BEATS);
      clear_one_register(NODE_TOP, REG_VERDICTS);
      clear_one_register(NODE_TOP, REG_MISSES);
      clear_one_register(NODE_TOP, REG_FILL_ERRORS);

      clear_registers();
      check_registers();
    endtask

    // ----------------------------------------------------------------------
    // Order behind a listed miss
    // ----------------------------------------------------------------------

    task automatic test_order();
      logic [319:0] verdict;
      logic [255:0] same_row;
      logic [255:0] other_row;
      logic [31:0]  locator;
      int           held_id;
      int           same_row_id;
      int           other_row_id;
      int           ids[$];
      int           waited;

      time_limit_us = 200.0;
      load_messages();
      im.decoys.push_back(message_digest[MSG_YB]);
      power_on();

      lookup(0, 1, MSG_XB, verdict);
      expect_verdict("cached chunk", verdict, CODE_NEW, verdict[287:256]);
      locator = verdict[287:256];

      // YB misses and its fill is held
      im.slow_digest = message_digest[MSG_YB];
      im.slow_armed  = 1;
      held_id = send_message(0, 0, MSG_YB);
      waited = 0;
      while (!im.slow_waiting() && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (!im.slow_waiting())
        fail("the lookup of YB sent no MISS");

      same_row  = random_digest();
      same_row[63:56]  = message_digest[MSG_YB][63:56];
      other_row = random_digest();
      other_row[63:56] = message_digest[MSG_YB][63:56] ^ 8'h5A;
      other_row_id = send_decrement(other_row, 32'(next_random()));
      same_row_id  = send_decrement(same_row, 32'(next_random()));

      // 256 further chunks on the same context, the last with YB's sequence number
      for (int index = 0; index < 256; index++)
        ids.push_back(send_message(0, 0, MSG_XB));
      for (int index = 0; index < 255; index++) begin
        wait_chunk(ids[index], verdict);
        expect_verdict("chunk behind a held miss", verdict, CODE_DUPLICATE, locator);
      end
      wait_decrement(other_row_id, verdict);
      expect_verdict("decrement on another row", verdict, CODE_NOT_FOUND, verdict[287:256]);
      wait_cycles(600);
      if (chunk_verdicts.exists(ids[255]))
        fail("the second chunk with the sequence number of a listed miss got its verdict first");
      if (decrement_verdicts.exists(same_row_id))
        fail("a decrement on the row of a listed miss did not wait");
      if (chunk_verdicts.exists(held_id))
        fail("the held miss completed without its fill");

      im.release_slow();
      wait_chunk(held_id, verdict);
      expect_verdict("held miss", verdict, CODE_NEW, verdict[287:256]);
      wait_chunk(ids[255], verdict);
      expect_verdict("chunk with the sequence number of the held miss", verdict, CODE_DUPLICATE, locator);
      wait_decrement(same_row_id, verdict);
      expect_verdict("decrement on the held row", verdict, CODE_NOT_FOUND, verdict[287:256]);
      if (chunk_verdict_at[ids[255]] <= chunk_verdict_at[held_id])
        fail("two verdicts with one sequence number left out of order");
      if (decrement_verdict_at[same_row_id] <= chunk_verdict_at[held_id])
        fail("an operation on the row of a listed miss completed before it");
      expect_count("chunk behind a held miss", locator, 257);

      // Every miss-table entry in use
      im.latency_min = 300;
      im.latency_max = 400;
      ids.delete();
      for (int index = 0; index < 8; index++) begin
        other_row = random_digest();
        other_row[63:56] = 8'(index * 29 + 3);
        ids.push_back(send_decrement(other_row, 32'(next_random())));
      end
      waited = 0;
      while (im.outstanding_misses() < 4 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (im.outstanding_misses() != 4)
        fail($sformatf("%0d misses outstanding, the miss table has four entries", im.outstanding_misses()));
      foreach (ids[index]) begin
        wait_decrement(ids[index], verdict);
        expect_verdict("decrement behind a full miss table", verdict, CODE_NOT_FOUND, verdict[287:256]);
      end
      im.latency_min = 2;
      im.latency_max = 6;
    endtask

    // ----------------------------------------------------------------------
    // FILLs ahead of their MISS
    // ----------------------------------------------------------------------

    // A tag is outstanding from the transfer of its MISS until its FILL is
    // taken, so FILLs that arrive while the MISS still waits in the request
    // queue are all ignored, the one with the waiting MISS's tag included.
    task automatic early_fill_round(int delay);
      logic [255:0] digest;
      logic [511:0] fill;
      logic [31:0]  value;
      logic [1:0]   tag;
      logic [1:0]   offsets [4] = '{2'd3, 2'd1, 2'd2, 2'd0};
      bit           held;
      bit           early;
      int           lane;
      int           ctx;
      int           id;
      int           misses;
      int           waited;

      // One lookup, its MISS held at im_req
      im.ready_percent = 0;
      lane   = random_range(0, LANES - 1);
      ctx    = random_range(0, CONTEXTS - 1);
      misses = im.miss_total;
      queue_beat(lane, ctx, {next_random(), next_random()}, 1);
      id     = last_chunk_id(lane, ctx);
      digest = expected_chunks[lane][ctx].items[$].digest;

      waited = 0;
      while (im_req_valid !== 1'b1 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (im_req_valid !== 1'b1) begin
        fail("a lookup under an all-ones bloom sent no request to the index manager");
        return;
      end
      if (im_req_data[511:508] != REQ_MISS || im_req_data[255:0] != digest) begin
        fail($sformatf("request held at im_req is of type %0d for digest %h, expected a MISS for %h",
                       im_req_data[511:508], im_req_data[255:0], digest));
        return;
      end
      tag = im_req_data[257:256];
      note($sformatf("MISS of tag %0d held at im_req, FILLs for tags %0d, %0d, %0d and %0d start at cycle %0d",
                     tag, tag + offsets[0], tag + offsets[1], tag + offsets[2], tag + offsets[3], delay));

      // Four FILLs with found 0, the held tag last
      held = 1;
      fork
        begin
          wait_cycles(delay - 1);
          for (int index = 0; index < 4; index++) begin
            fill = '0;
            fill[511:508] = FILL_FILL;
            fill[1:0]     = tag + offsets[index];
            im.push_raw_fill(fill);
          end
          waited = 0;
          while (im.fills_waiting() > 0 && waited < 20) begin
            @(posedge clk);
            waited++;
          end
          if (im.fills_waiting() > 0)
            fail($sformatf("%0d of the four FILLs ahead of the MISS were not taken on im_fill within 20 cycles",
                           im.fills_waiting()));
          wait_cycles(20);
          read_register(NODE_TOP, REG_FILL_ERRORS, value);
          expect_register("fill_errors after four FILLs ahead of their MISS", NODE_TOP, value, 4);

          // Release the MISS
          im.ready_percent = 100;
          waited = 0;
          while (im.miss_total == misses && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          held = 0;
        end
        begin
          while (held) begin
            @(posedge clk);
            if (held && (chunk_verdicts.exists(id) || (vd_valid === 1'b1 && vd_data[255:0] == digest))) begin
              fail($sformatf("verdict for the chunk on lane %0d context %0d left while its MISS of tag %0d waited in the request queue",
                             lane, ctx, tag));
              break;
            end
          end
        end
      join
      if (im.miss_total == misses) begin
        fail("the held MISS was not transferred within 100 cycles of im_req_ready rising");
        return;
      end

      // Its own FILL, then the verdict
      early  = chunk_verdicts.exists(id);
      waited = 0;
      while (im.outstanding_misses() > 0 && waited < 100) begin
        @(posedge clk);
        waited++;
        if (!early && im.outstanding_misses() > 0 && chunk_verdicts.exists(id)) begin
          fail($sformatf("verdict for the chunk on lane %0d context %0d left before the FILL of tag %0d was taken",
                         lane, ctx, tag));
          early = 1;
        end
      end
      if (im.outstanding_misses() > 0) begin
        fail($sformatf("the FILL of tag %0d was not taken on im_fill within 100 cycles of its MISS", tag));
        return;
      end
      wait_cycles(20);
      read_register(NODE_TOP, REG_FILL_ERRORS, value);
      expect_register("fill_errors after the FILL of the transferred MISS", NODE_TOP, value, 4);
      if (!chunk_verdicts.exists(id)) begin
        fail($sformatf("the chunk on lane %0d context %0d got no verdict after the FILL of tag %0d was taken",
                       lane, ctx, tag));
        return;
      end
      expect_verdict("lookup whose MISS was held", chunk_verdicts[id], CODE_NEW, chunk_verdicts[id][287:256]);
    endtask

    task automatic test_early_fill();
      int later;

      time_limit_us = 30.0;
      later         = random_range(2, 20);
      im.image_mode = IMAGE_NONE;
      power_on();
      early_fill_round(1);
      drain(2000);

      // Again after a core reset, the FILLs later
      core_reset(16);
      wait_ports_open(5000);
      early_fill_round(later);
    endtask

    // ----------------------------------------------------------------------
    // Lane round robin behind the start-up gate
    // ----------------------------------------------------------------------

    // Once a lane is served, every other lane with a record left must be
    // served before that lane comes again. Every record of the burst is
    // waiting when the gate opens, so a record left is a record waiting.
    function automatic void check_round_robin(string what, int served[$], int records[LANES]);
      string order;
      int    previous;
      int    left;
      bit    seen;

      order = "";
      foreach (served[position])
        order = {order, $sformatf(" %0d", served[position])};
      note($sformatf("%s: lanes served in the order%s", what, order));

      for (int position = 0; position < served.size(); position++) begin
        previous = -1;
        for (int earlier = 0; earlier < position; earlier++)
          if (served[earlier] == served[position])
            previous = earlier;
        if (previous < 0)
          continue;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane == served[position])
            continue;
          left = records[lane];
          seen = 0;
          for (int earlier = 0; earlier < position; earlier++)
            if (served[earlier] == lane) begin
              if (earlier <= previous)
                left--;
              else
                seen = 1;
            end
          if (left > 0 && !seen) begin
            fail($sformatf("%s: lane %0d served again at verdict %0d while lane %0d waited (order%s)",
                           what, served[position], position, lane, order));
            return;
          end
        end
      end
    endfunction

    // Contexts 0 to records[lane] - 1 of each lane get one 48-byte chunk,
    // their beats interleaved so that the chunks finish together. The
    // BLOOM_END is held until every chunk is hashed.
    task automatic arbiter_burst(string what, int records[LANES]);
      logic [319:0] verdict;
      int           ids[$];
      int           served[$];
      int           total;
      int           misses;
      int           waited;
      int           next_index;

      wait_until_open_or_fail();
      for (int beat = 0; beat < 3; beat++)
        for (int lane = 0; lane < LANES; lane++)
          for (int ctx = 0; ctx < records[lane]; ctx++)
            queue_beat(lane, ctx, {next_random(), next_random()}, beat == 2);
      total = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int ctx = 0; ctx < records[lane]; ctx++) begin
          ids.push_back(last_chunk_id(lane, ctx));
          total++;
        end

      waited = 0;
      while (!beats_sent() && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (!beats_sent())
        fail($sformatf("%s: the write ports did not take the beats", what));
      wait_cycles(400);
      if (chunks_in_flight() != total)
        fail($sformatf("%s: a verdict left before the BLOOM_END", what));

      misses = im.miss_total;
      im.release_end();
      foreach (ids[index])
        wait_chunk(ids[index], verdict);
      if (im.miss_total != misses)
        fail($sformatf("%s: %0d MISS requests in the burst, so the verdict order need not be the issue order",
                       what, im.miss_total - misses));

      // Verdicts leave one a cycle at most, so their cycles give the order
      while (ids.size() > 0) begin
        next_index = 0;
        foreach (ids[index])
          if (chunk_verdict_at[ids[index]] < chunk_verdict_at[ids[next_index]])
            next_index = index;
        served.push_back(int'(chunk_verdicts[ids[next_index]][307:306]));
        ids.delete(next_index);
      end
      check_round_robin(what, served, records);
    endtask

    task automatic test_arbiter();
      int records [LANES];

      time_limit_us = 60.0;

      // Two records on every lane
      im.hold_end = 1;
      idle_inputs();
      fork
        core_reset(20);
        ring_reset(6);
      join
      records = '{2, 2, 2, 2};
      arbiter_burst("two records a lane", records);
      drain(20000);

      // An idle lane, a lane with one record and two with three
      im.hold_end = 1;
      core_reset(16);
      records = '{3, 0, 1, 3};
      arbiter_burst("three, none, one and three records", records);
    endtask

    // ----------------------------------------------------------------------
    // Locator ranges and a serial index manager
    // ----------------------------------------------------------------------

    task automatic test_ranges();
      logic [319:0] verdict;
      logic [31:0]  locator;
      int           id;
      int           new_count;
      int           quiet_cycles;
      int           waited;
      int           most_listed;

      time_limit_us = 250.0;
      im.serial        = 1;
      im.range_size    = 2;
      im.grant_latency = 30;
      short_percent     = 70;
      medium_percent    = 30;
      duplicate_percent = 40;
      decrement_rate    = 150;
      bogus_percent     = 10;
      other_percent     = 10;

      // A serial index manager takes the second RANGE after the first GRANT
      power_on();
      start_feeding(0, LANES - 1);
      wait_cycles(8000);
      stop_traffic(40000);

      // Both ranges used up: lookups wait, decrements go on
      im.serial      = 0;
      im.hold_grants = 1;
      for (int index = 0; index < 12; index++)
        queue_beat(index % LANES, index % CONTEXTS, {next_random(), next_random()}, 1);
      quiet_cycles = 0;
      new_count    = verdict_count;
      while (quiet_cycles < 1500) begin
        @(posedge clk);
        quiet_cycles = (verdict_count == new_count) ? quiet_cycles + 1 : 0;
        new_count    = verdict_count;
      end
      if (chunks_in_flight() == 0)
        fail("the lookups did not wait for a GRANT");
      if (grant_first.size() != 0)
        fail($sformatf("lookups wait although %0d granted locators remain", grant_size[0] - grant_used));
      if (pick_live(locator)) begin
        id = send_decrement(ref_digest[locator], locator);
        waited = 0;
        while (!decrement_verdicts.exists(id) && waited < 500) begin
          @(posedge clk);
          waited++;
        end
        if (!decrement_verdicts.exists(id))
          fail("a decrement did not go on while the lookups waited for a GRANT");
      end
      else
        fail("no stored chunk to decrement");
      id = send_decrement(random_digest(), 32'(next_random()));
      wait_decrement(id, verdict);
      expect_verdict("decrement while the lookups wait", verdict, CODE_NOT_FOUND, verdict[287:256]);
      if (chunks_in_flight() == 0)
        fail("lookups completed without a GRANT");
      im.release_grants();
      drain(20000);

      // Random range sizes and grant delays, many frees
      im.range_size        = 1;
      im.range_size_max    = 3;
      im.grant_latency     = 5;
      im.grant_latency_max = 150;
      decrement_rate       = 400;
      start_feeding(0, LANES - 1);
      wait_cycles(10000);
      stop_traffic(40000);

      // Two ranges of one locator each, an all-ones bloom and slow fills.
      // Every lookup misses, and no more than two may be listed at once.
      im.image_mode        = IMAGE_NONE;
      im.range_size        = 1;
      im.range_size_max    = 0;
      im.grant_latency     = 5;
      im.grant_latency_max = 0;
      im.latency_min       = 300;
      im.latency_max       = 300;
      core_reset(16);
      wait_ports_open(5000);
      im.hold_grants = 1;
      for (int index = 0; index < 12; index++)
        queue_beat(index % LANES, index % CONTEXTS, {next_random(), next_random()}, 1);
      most_listed = 0;
      repeat (250) begin
        @(posedge clk);
        if (im.outstanding_misses() > most_listed)
          most_listed = im.outstanding_misses();
      end
      if (most_listed == 0)
        fail("no lookup under an all-ones bloom reached the index manager");
      else if (most_listed > 2)
        fail($sformatf("%0d lookups listed as misses with two locators held", most_listed));
      im.latency_min = 2;
      im.latency_max = 6;
      im.range_size  = 4;
      im.release_grants();
    endtask

    // ----------------------------------------------------------------------
    // Random traffic with back-pressure everywhere
    // ----------------------------------------------------------------------

    task automatic test_stress();
      time_limit_us = 250.0;
      im.ready_percent     = 70;
      im.latency_min       = 1;
      im.latency_max       = 80;
      im.fill_gap_percent  = 20;
      im.range_size        = 3;
      im.range_size_max    = 8;
      im.grant_latency     = 2;
      im.grant_latency_max = 60;
      im.image_mode        = seed % 2 == 1 ? IMAGE_NONE : IMAGE_INDEX;
      vd_ready_percent  = 75;
      write_gap_percent = 20;
      dec_gap_percent   = 20;
      short_percent     = 60;
      medium_percent    = 35;
      long_beats_min    = 400;
      long_beats_max    = 1200;
      duplicate_percent = 40;
      decrement_rate    = 300;
      bogus_percent     = 15;
      other_percent     = 15;
      ctx3_percent      = 2;
      ring.gap_extra    = 3;

      power_on();
      start_feeding(0, LANES - 1);
      for (int round = 0; round < 5; round++) begin
        check_register_in_traffic(3'(round % LANES), REG_BEATS);
        check_register_in_traffic(3'(round % LANES), REG_DROPPED);
        check_register_in_traffic(NODE_TOP, REG_MISSES);
        wait_cycles(2500);
      end
    endtask

    // ----------------------------------------------------------------------
    // Core resets in traffic
    // ----------------------------------------------------------------------

    task automatic traffic_settings();
      im.latency_min    = 2;
      im.latency_max    = 20;
      im.range_size     = 8;
      vd_ready_percent  = 90;
      short_percent     = 50;
      medium_percent    = 45;
      long_beats_min    = 400;
      long_beats_max    = 800;
      duplicate_percent = 40;
      decrement_rate    = 150;
    endtask

    // The lane leaves a core reset about 29 ring cycles after rst_n rises,
    // and the all-ones answer of the waiting read crosses back two or three
    // cycles later. Released 27 to 33 ring cycles after that read starts, the
    // answer crosses while the gap field of the next frame, a read of an
    // unknown register, passes the node.
    task automatic check_waiting_answer(int release_offset);
      logic [31:0] value;
      bit          was_lost;
      int          waiting_id;
      int          unknown_id;

      core_reset_begin();
      wait_cycles(20);
      waiting_id = ring.post(3'(0), 1'b0, REG_BEATS, '0);
      unknown_id = ring.post(3'(0), 1'b0, 4'd5, '0);
      while (ring.last_start_id != waiting_id)
        @(posedge ring_clk);
      while (ring.cycle < ring.last_start + release_offset)
        @(posedge ring_clk);
      core_reset_end();

      ring.wait_result(waiting_id, value, was_lost);
      if (was_lost)
        fail("ring read lost in a core reset");
      expect_register("read in a core reset", 0, value, 32'hFFFF_FFFF);
      ring.wait_result(unknown_id, value, was_lost);
      if (was_lost)
        fail("ring read of an unknown register lost after a core reset");
      expect_register("unknown register 5 behind a waiting read", 0, value, 0);
      wait_ports_open(5000);
    endtask

    task automatic test_reset_core();
      logic [31:0] value;
      int          ids [2];
      int          id;
      int          expected;
      bit          was_lost;

      time_limit_us = 250.0;
      traffic_settings();
      power_on();
      start_feeding(0, LANES - 1);
      wait_cycles(4000);

      // Minimum length, accesses waiting for the first ready cycle
      core_reset_begin();
      void'(send_decrement(random_digest(), 32'(next_random())));
      repeat (14)
        @(negedge clk);
      core_reset_end();
      wait_ports_open(5000);
      wait_cycles(3000);

      // A long reset with ring reads of clk registers inside it
      core_reset_begin();
      wait_cycles(60);
      ids[0] = ring.post(NODE_TOP, 1'b0, REG_VERDICTS, '0);
      ids[1] = ring.post(3'(0), 1'b0, REG_BEATS, '0);
      for (int index = 0; index < 2; index++) begin
        ring.wait_result(ids[index], value, was_lost);
        if (was_lost)
          fail("ring read lost in a core reset");
        expect_register("read in a core reset", index == 0 ? 4 : 0, value, 32'hFFFF_FFFF);
      end
      wait_cycles(60);
      core_reset_end();
      wait_ports_open(5000);
      wait_cycles(3000);
      stop_traffic(40000);
      check_registers();

      // A read in flight when the core reset starts gives the value or all ones
      for (int offset = 8; offset <= 20; offset += 12) begin
        expected = lane_beats[1];
        id = ring.post(3'(1), 1'b0, REG_BEATS, '0);
        while (ring.last_start_id != id)
          @(posedge ring_clk);
        while (ring.cycle < ring.last_start + offset)
          @(posedge ring_clk);
        core_reset(16);
        ring.wait_result(id, value, was_lost);
        if (was_lost || (value !== 32'hFFFF_FFFF && value !== 32'(expected)))
          fail($sformatf("read across a core reset gave %h, expected %h or all ones", value, expected));
        wait_ports_open(5000);
        read_register(3'(1), REG_BEATS, value);
        expect_register("beats after a core reset", 1, value, 0);
      end

      // Answer of a read left waiting by a core reset, at three release
      // points seven ring cycles apart around the gap field
      for (int offset = 23; offset <= 37; offset += 7)
        check_waiting_answer(offset);

      // Reset with every context idle in the middle of a chunk, its first
      // blocks hashed, then one short chunk on each context
      for (int lane = 0; lane < LANES; lane++)
        for (int ctx = 0; ctx < CONTEXTS; ctx++)
          for (int beat = 0; beat < 8; beat++)
            queue_beat(lane, ctx, {next_random(), next_random()}, 0);
      while (!beats_sent())
        @(posedge clk);
      wait_cycles(400);
      core_reset(16);
      wait_ports_open(5000);
      for (int lane = 0; lane < LANES; lane++)
        for (int ctx = 0; ctx < CONTEXTS; ctx++)
          for (int beat = 0; beat < 3; beat++)
            queue_beat(lane, ctx, {next_random(), next_random()}, beat == 2);
      drain(20000);

      // Random length at a random point
      start_feeding(0, LANES - 1);
      wait_cycles(random_range(500, 3000));
      core_reset(random_range(16, 64));
      wait_ports_open(5000);
      wait_cycles(3000);
    endtask

    // ----------------------------------------------------------------------
    // Ring resets
    // ----------------------------------------------------------------------

    task automatic ring_reset_at(int id, int offset);
      while (ring.last_start_id != id)
        @(posedge ring_clk);
      while (ring.cycle < ring.last_start + offset)
        @(posedge ring_clk);
      ring_reset(4);
    endtask

    task automatic prime_dropped(int count);
      for (int index = 0; index < count; index++)
        queue_beat(1, 3, {next_random(), next_random()}, 0);
      while (beat_queue[1].size() > 0)
        @(posedge clk);
      wait_cycles(20);
    endtask

    task automatic prime_fill_errors(int count);
      for (int index = 0; index < count; index++)
        im.push_raw_fill({4'd0, 508'(next_random())});
      while (!im.idle())
        @(posedge clk);
      wait_cycles(20);
    endtask

    // A cut-off write may or may not have cleared the counter
    task automatic check_cut_write(logic [2:0] node, logic [3:0] register, int offset);
      logic [31:0] value;
      bit          was_lost;
      int          id;
      id = ring.post(node, 1'b1, register, 32'(next_random()));
      ring_reset_at(id, offset);
      ring.wait_result(id, value, was_lost);
      read_register(node, register, value);
      if (node == NODE_TOP) begin
        if (value == 0)
          fill_error_count = 0;
        expect_register("fill_errors after a cut-off clear", node, value, fill_error_count);
        if (value == 0)
          prime_fill_errors(3);
      end
      else begin
        if (value == 0)
          lane_dropped[node] = 0;
        expect_register("dropped_beats after a cut-off clear", node, value, lane_dropped[node]);
        if (value == 0)
          prime_dropped(3);
      end
    endtask

    task automatic test_reset_ring();
      logic [31:0] value;
      bit          was_lost;
      int          id;

      time_limit_us = 300.0;
      traffic_settings();
      power_on();
      start_feeding(0, 0);
      start_feeding(2, 2);

      // 33,600 zero bytes on one context reach the 32 KiB chunk limit
      for (int beat = 0; beat < 2100; beat++)
        queue_beat(3, 0, '0, beat == 2099);
      wait_cycles(2000);

      // A ring reset alone, in the middle of a frame
      id = ring.post(3'(2), 1'b0, REG_BEATS, '0);
      ring_reset_at(id, 20);
      ring.wait_result(id, value, was_lost);
      if (!was_lost)
        fail("a frame cut by a ring reset came back whole");
      check_register_in_traffic(3'(2), REG_BEATS);

      // Minimum length, next frame in the first allowed cycle
      ring_reset(4);
      check_register_in_traffic(3'(0), REG_BEATS);
      ring_reset(random_range(5, 12));
      check_register_in_traffic(NODE_TOP, REG_VERDICTS);

      // Cut-off writes, in every cycle from the header reaching the node
      // until the clear has crossed into clk, and once late in the frame
      prime_dropped(5);
      prime_fill_errors(4);
      for (int offset = 0; offset <= 12; offset++)
        check_cut_write(3'(1), REG_DROPPED, offset);
      check_cut_write(3'(1), REG_DROPPED, 50);
      for (int offset = 4; offset <= 16; offset++)
        check_cut_write(NODE_TOP, REG_FILL_ERRORS, offset);
      check_cut_write(NODE_TOP, REG_FILL_ERRORS, 54);

      // Cut-off reads, while the value crosses from clk
      for (int offset = 4; offset <= 22; offset += 2) begin
        id = ring.post(NODE_TOP, 1'b0, REG_FILL_ERRORS, '0);
        ring_reset_at(id, offset);
        ring.wait_result(id, value, was_lost);
        read_register(NODE_TOP, REG_FILL_ERRORS, value);
        expect_register("fill_errors after a cut-off read", NODE_TOP, value, fill_error_count);
      end
    endtask

    // ----------------------------------------------------------------------
    // Random start, minimum resets alone and together
    // ----------------------------------------------------------------------

    task automatic random_inputs();
      for (int lane = 0; lane < LANES; lane++) begin
        wr_valid[lane] <= next_random() % 2 == 1;
        wr_data[lane]  <= {next_random(), next_random()};
        wr_ctx[lane]   <= 2'(next_random());
        wr_last[lane]  <= next_random() % 2 == 1;
      end
      dec_valid <= next_random() % 2 == 1;
      dec_data  <= 288'({next_random(), next_random(), next_random(), next_random(), next_random()});
      vd_ready  <= next_random() % 2 == 1;
      scan_in   <= 20'(next_random());
    endtask

    task automatic after_resets();
      void'(send_decrement(random_digest(), 32'(next_random())));
      wait_ports_open(5000);
      check_register_in_traffic(NODE_TOP, REG_VERDICTS);
      wait_cycles(1500);
    endtask

    task automatic test_reset_both();
      int core_start;
      int core_length;
      int ring_start;
      int ring_length;

      time_limit_us = 250.0;
      traffic_settings();
      im.random_start   = 1;
      ring.random_start = 1;
      judge_outputs     = 0;
      rst_n      = next_random() % 2 == 1;
      ring_rst_n = next_random() % 2 == 1;
      scan_en    = next_random() % 2 == 1;
      test_mode  = next_random() % 2 == 1;

      // Random inputs and random reset timing
      core_start  = random_range(1, 30);
      core_length = random_range(16, 80);
      ring_start  = random_range(0, 4);
      ring_length = random_range(4, 12);
      fork
        begin
          repeat (core_start) begin
            @(negedge clk);
            random_inputs();
          end
          @(negedge clk);
          rst_n <= 1'b0;
          repeat (core_length - 1) begin
            @(negedge clk);
            random_inputs();
          end
          @(negedge clk);
          idle_inputs();
          scan_en   <= 1'b0;
          test_mode <= 1'b0;
          @(negedge clk);
          rst_n <= 1'b1;
        end
        begin
          repeat (ring_start)
            @(negedge ring_clk);
          ring_rst_n <= 1'b0;
          repeat (ring_length)
            @(negedge ring_clk);
          ring_rst_n <= 1'b1;
        end
      join
      on_core_reset();
      start_feeding(0, LANES - 1);
      wait_ports_open(5000);
      wait_cycles(3000);

      // Minimum core reset alone
      core_reset(16);
      after_resets();

      // Minimum ring reset alone
      ring_reset(4);
      check_register_in_traffic(3'(1), REG_BEATS);

      // Both at their minimum, the ring reset around the core reset
      fork
        ring_reset(4);
        begin
          wait_cycles(5);
          core_reset(16);
        end
      join
      after_resets();

      // Both at their minimum, the core reset first and overlapping
      fork
        core_reset(16);
        begin
          wait_cycles(8);
          ring_reset(4);
        end
      join
      after_resets();

      // Back to back
      core_reset(16);
      ring_reset(4);
      after_resets();
      stop_traffic(40000);
      check_registers();
      start_feeding(0, LANES - 1);
      wait_cycles(2000);
    endtask

    // ----------------------------------------------------------------------
    // Test mode, then a core reset
    // ----------------------------------------------------------------------

    task automatic test_scan();
      time_limit_us = 250.0;
      traffic_settings();
      im.image_mode = IMAGE_INDEX;
      power_on();
      start_feeding(0, LANES - 1);
      wait_cycles(3000);
      stop_traffic(40000);

      // Shift at 100 MHz with random scan data
      judge_outputs = 0;
      ring.judge    = 0;
      im.suspended  = 1;
      @(negedge clk);
      scan_en   = 1'b1;
      test_mode = 1'b1;
      set_clk_period(10.0);
      repeat (200) begin
        @(negedge clk);
        scan_in = 20'(next_random());
      end
      scan_en   = 1'b0;
      test_mode = 1'b0;
      scan_in   = '0;
      set_clk_period(period_ns);
      wait_cycles(10);

      // Engine works after a core reset, stored chunks stay stored
      duplicate_percent = 70;
      fork
        core_reset(20);
        ring_reset(6);
      join
      wait_ports_open(5000);
      start_feeding(0, LANES - 1);
      wait_cycles(4000);
    endtask

    // ----------------------------------------------------------------------
    // Verdict latency without a fetch, one operation at a time
    // ----------------------------------------------------------------------

    task automatic wait_alone();
      int waited = 0;
      while (!pipeline_quiet() || im.updates_unmatched() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail("the engine did not fall quiet between latency samples");
          return;
        end
      end
    endtask

    function automatic void watch_path(int path);
      latency_path   = path;
      latency_first  = 0;
      latency_second = 0;
      latency_end    = 0;
    endfunction

    function automatic void take_sample(int path, int misses, logic [319:0] verdict, string what);
      int cycles;
      if (im.miss_total != misses)
        fail($sformatf("%s needed an index-manager fetch", what));
      if (latency_path >= 0 || latency_end == 0 || latency_data != verdict) begin
        fail($sformatf("%s: the verdict taken on vd is not the one timed", what));
        return;
      end

      cycles = int'(latency_end - latency_first);
      latency_samples[path]++;
      if (cycles < latency_min[path])
        latency_min[path] = cycles;
      if (cycles > latency_max[path])
        latency_max[path] = cycles;

      if (path < LANES) begin
        cycles = int'(latency_end - latency_second);
        if (cycles < second_min[path])
          second_min[path] = cycles;
        if (cycles > second_max[path])
          second_max[path] = cycles;
      end
    endfunction

    task automatic time_lookup(int lane, int ctx, logic [127:0] data, output logic [319:0] verdict);
      int misses;
      wait_alone();
      misses = im.miss_total;
      watch_path(lane);
      queue_beat(lane, ctx, data, 1);
      wait_chunk(last_chunk_id(lane, ctx), verdict);
      take_sample(lane, misses, verdict, $sformatf("lookup on lane %0d", lane));
    endtask

    task automatic time_decrement(logic [255:0] digest, logic [31:0] locator, output logic [319:0] verdict);
      int misses;
      wait_alone();
      if (!resident(digest, locator))
        fail($sformatf("decrement of locator %h would need a fetch", locator));
      misses = im.miss_total;
      watch_path(LANES);
      wait_decrement(send_decrement(digest, locator), verdict);
      take_sample(LANES, misses, verdict, "decrement");
    endtask

    function automatic string path_name(int path);
      return path == LANES ? "decrement" : $sformatf("lane%0d", path);
    endfunction

    task automatic test_latency();
      logic [319:0] verdict;
      logic [127:0] data;
      logic [255:0] digest;
      logic [31:0]  locator;
      int           ctx;

      time_limit_us = 80.0;
      if (probes_bound !== 1'b1) begin
        fail("test latency needs the record register probes bound by the latency check");
        return;
      end
      for (int path = 0; path <= LANES; path++) begin
        latency_samples[path] = 0;
        latency_min[path]     = 32'h7FFF_FFFF;
        latency_max[path]     = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        second_min[lane] = 32'h7FFF_FFFF;
        second_max[lane] = 0;
      end
      power_on();

      // Registered input: a lane's first top record register (boundary_valid), the dec_data pin register (decrement_valid)
      for (int round = 0; round < 3; round++)
        for (int lane = 0; lane < LANES; lane++) begin
          ctx  = (lane + round) % CONTEXTS;
          data = {next_random(), next_random()};
          time_lookup(lane, ctx, data, verdict);
          expect_verdict("first lookup of a one-beat chunk", verdict, CODE_NEW, verdict[287:256]);
          digest  = verdict[255:0];
          locator = verdict[287:256];

          time_lookup(lane, ctx, data, verdict);
          expect_verdict("repeated lookup of a one-beat chunk", verdict, CODE_DUPLICATE, locator);

          time_decrement(digest, locator, verdict);
          expect_verdict("decrement of a count of 2", verdict, CODE_DECREMENTED, locator);
          time_decrement(digest, locator, verdict);
          expect_verdict("decrement of a count of 1", verdict, CODE_FREED, locator);
        end

      // Results
      for (int path = 0; path <= LANES; path++)
        $display("LATENCY %s samples %0d min %0d max %0d", path_name(path),
                 latency_samples[path], latency_min[path], latency_max[path]);
      for (int lane = 0; lane < LANES; lane++)
        note($sformatf("lane %0d: %0d to %0d cycles from the second record register (lane_record_valid)",
                       lane, second_min[lane], second_max[lane]));
      for (int path = 0; path <= LANES; path++)
        if (latency_samples[path] == 0)
          fail($sformatf("%s: no latency sample", path_name(path)));
        else if (latency_max[path] > LATENCY_LIMIT)
          fail($sformatf("%s: verdict %0d cycles after the registered input, limit %0d",
                         path_name(path), latency_max[path], LATENCY_LIMIT));
    endtask

  endclass

  // ========================================================================
  // Run selection and watchdog
  // ========================================================================

  initial begin : run
    bench_steps steps;
    #1;
    random_state = 64'(seed) * 64'h2545_F491_4F6C_DD1D + 64'd1;
    im.seed_random(seed + 11);
    ring.seed_random(seed + 23);
    steps = new();
    case (test_name)
      "workload":   steps.test_workload();
      "directed":   steps.test_directed();
      "order":      steps.test_order();
      "early_fill": steps.test_early_fill();
      "arbiter":    steps.test_arbiter();
      "ranges":     steps.test_ranges();
      "stress":     steps.test_stress();
      "reset_core": steps.test_reset_core();
      "reset_ring": steps.test_reset_ring();
      "reset_both": steps.test_reset_both();
      "scan":       steps.test_scan();
      "latency":    steps.test_latency();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    steps.finish_run();
  end

  initial begin : watchdog
    #2;
    #(time_limit_us * 1000.0);
    error_limit = errors + 1;
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, time_limit_us));
  end

endmodule
