// ==========================================================================
// tb_index_manager.sv   Index manager model on im_req and im_fill
// ==========================================================================

`timescale 1ns/1ps

module tb_index_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [511:0] req_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [511:0] fill_data
);

  import tb_report::*;

  // ========================================================================
  // Encodings
  // ========================================================================

  localparam logic [3:0] REQ_MISS         = 4'd1;
  localparam logic [3:0] REQ_UPDATE       = 4'd2;
  localparam logic [3:0] REQ_RANGE        = 4'd3;
  localparam logic [3:0] FILL_FILL        = 4'd1;
  localparam logic [3:0] FILL_GRANT       = 4'd2;
  localparam logic [3:0] FILL_BLOOM_ROW   = 4'd3;
  localparam logic [3:0] FILL_BLOOM_END   = 4'd4;
  localparam logic [3:0] ACTION_INSERT    = 4'd1;
  localparam logic [3:0] ACTION_INCREMENT = 4'd2;
  localparam logic [3:0] ACTION_DECREMENT = 4'd3;

  localparam int     IMAGE_NONE  = 0;
  localparam int     IMAGE_INDEX = 1;
  localparam longint NEVER       = 64'h7FFF_FFFF_FFFF_FFFF;

  // ========================================================================
  // Settings, written by the testbench
  // ========================================================================

  int           ready_percent     = 100;
  bit           serial            = 0;
  int           fill_gap_percent  = 0;
  int           latency_min       = 2;
  int           latency_max       = 6;
  int           range_size        = 64;
  int           range_size_max    = 0;
  int           grant_latency     = 4;
  int           grant_latency_max = 0;
  bit           suspended         = 0;
  bit           hold_grants       = 0;
  bit           hold_end          = 0;
  int           image_mode        = IMAGE_INDEX;
  bit           random_start      = 0;
  logic [255:0] decoys[$];
  logic [255:0] slow_digest;
  bit           slow_armed        = 0;

  // ========================================================================
  // Index, filed by locator
  // ========================================================================

  logic [255:0] entry_digest    [logic [31:0]];
  longint       entry_count     [logic [31:0]];
  logic [31:0]  digest_entry    [logic [255:0]];
  bit           locator_granted [logic [31:0]];
  bit           locator_used    [logic [31:0]];
  logic [31:0]  next_locator    = 32'h0010_0000;

  // ========================================================================
  // Protocol state
  // ========================================================================

  typedef struct packed {
    logic [511:0] data;
    longint       due;
    logic         response;
  } pending_fill_t;

  typedef struct packed {
    logic [3:0]   action;
    logic [255:0] digest;
    logic [31:0]  locator;
  } update_t;

  pending_fill_t fills[$];
  pending_fill_t offer;
  bit            offer_active      = 0;
  bit            tag_busy [4]      = '{default: 0};
  int            slow_tag          = -1;
  int            responses_pending = 0;
  bit            in_reset          = 1;
  bit            seen_reset        = 0;
  longint        cycle             = 0;
  logic [63:0]   random_state      = 64'h5EED_0000_1D3A_7C01;

  update_t updates_expected[$];
  update_t updates_arrived[$];

  // Statistics
  int miss_total       = 0;
  int misses_of [logic [255:0]];
  int ranges_requested = 0;
  int grants_sent      = 0;
  int updates_applied  = 0;

  // ========================================================================
  // Random numbers
  // ========================================================================

  function automatic logic [63:0] next_random();
    logic [63:0] mixed;
    random_state += 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic void seed_random(longint seed);
    random_state = 64'(seed) ^ 64'hA076_1D64_78BD_642F;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // ========================================================================
  // Queries for the testbench
  // ========================================================================

  function automatic bit holds(logic [31:0] locator);
    return entry_digest.exists(locator);
  endfunction

  // Reads of a missing key would create it
  function automatic longint count_of(logic [31:0] locator);
    if (!entry_count.exists(locator))
      return 0;
    return entry_count[locator];
  endfunction

  function automatic int misses_for(logic [255:0] digest);
    if (!misses_of.exists(digest))
      return 0;
    return misses_of[digest];
  endfunction

  function automatic int outstanding_misses();
    int total = 0;
    for (int tag = 0; tag < 4; tag++)
      total += tag_busy[tag];
    return total;
  endfunction

  function automatic int fills_waiting();
    return fills.size() + int'(offer_active);
  endfunction

  function automatic bit idle();
    return fills.size() == 0 && !offer_active && outstanding_misses() == 0 && responses_pending == 0;
  endfunction

  function automatic int updates_unmatched();
    return updates_expected.size() + updates_arrived.size();
  endfunction

  function automatic bit first_entry(output logic [31:0] locator);
    return entry_digest.first(locator) != 0;
  endfunction

  function automatic bit next_entry(inout logic [31:0] locator);
    return entry_digest.next(locator) != 0;
  endfunction

  // ========================================================================
  // Controls for the testbench
  // ========================================================================

  function automatic void push_fill(logic [511:0] data, longint due, bit response);
    pending_fill_t entry;
    entry.data     = data;
    entry.due      = due;
    entry.response = response;
    fills.push_back(entry);
  endfunction

  function automatic void push_raw_fill(logic [511:0] data);
    push_fill(data, cycle, 0);
  endfunction

  function automatic void release_grants();
    hold_grants = 0;
    foreach (fills[index])
      if (fills[index].data[511:508] == FILL_GRANT && fills[index].due == NEVER)
        fills[index].due = cycle;
  endfunction

  function automatic void release_end();
    hold_end = 0;
    foreach (fills[index])
      if (fills[index].data[511:508] == FILL_BLOOM_END && fills[index].due == NEVER)
        fills[index].due = cycle;
  endfunction

  function automatic void release_slow();
    foreach (fills[index])
      if (fills[index].data[511:508] == FILL_FILL && fills[index].due == NEVER)
        fills[index].due = cycle;
    slow_tag = -1;
  endfunction

  function automatic bit slow_waiting();
    return slow_tag >= 0;
  endfunction

  // ========================================================================
  // Updates against the verdicts
  // ========================================================================

  function automatic void match_updates();
    update_t expected;
    update_t arrived;
    while (updates_expected.size() > 0 && updates_arrived.size() > 0) begin
      expected = updates_expected.pop_front();
      arrived  = updates_arrived.pop_front();
      if (expected.action != arrived.action || expected.locator != arrived.locator
          || (expected.action == ACTION_INSERT && expected.digest != arrived.digest))
        fail($sformatf("UPDATE mismatch: verdict calls for action %0d locator %h digest %h, request carries action %0d locator %h digest %h",
                       expected.action, expected.locator, expected.digest,
                       arrived.action, arrived.locator, arrived.digest));
    end
    if (updates_expected.size() > 64)
      fail("verdicts with changes are not followed by their UPDATE requests");
    if (updates_arrived.size() > 64)
      fail("UPDATE requests arrive without verdicts");
  endfunction

  function automatic void expect_update(logic [3:0] action, logic [255:0] digest, logic [31:0] locator);
    update_t entry;
    entry.action  = action;
    entry.digest  = digest;
    entry.locator = locator;
    updates_expected.push_back(entry);
    match_updates();
  endfunction

  // ========================================================================
  // Requests, applied in arrival order
  // ========================================================================

  function automatic void apply_update(logic [511:0] data);
    logic [3:0]   action;
    logic [31:0]  locator;
    logic [255:0] digest;
    update_t      entry;

    action  = data[291:288];
    locator = data[287:256];
    digest  = data[255:0];
    if (data[507:292] != '0)
      fail($sformatf("UPDATE with unused bits set: %h", data));

    case (action)
      ACTION_INSERT: begin
        if (!locator_granted.exists(locator))
          fail($sformatf("INSERT with locator %h, which was never granted", locator));
        else if (locator_used.exists(locator))
          fail($sformatf("INSERT with locator %h, which was given out before", locator));
        else if (digest_entry.exists(digest))
          fail($sformatf("INSERT of digest %h, which is stored at locator %h", digest, digest_entry[digest]));
        else begin
          entry_digest[locator] = digest;
          entry_count[locator]  = 1;
          digest_entry[digest]  = locator;
          locator_used[locator] = 1;
        end
      end
      ACTION_INCREMENT: begin
        if (!entry_digest.exists(locator))
          fail($sformatf("INCREMENT of locator %h, which holds no entry", locator));
        else
          entry_count[locator]++;
      end
      ACTION_DECREMENT: begin
        if (!entry_digest.exists(locator))
          fail($sformatf("DECREMENT of locator %h, which holds no entry", locator));
        else begin
          entry_count[locator]--;
          if (entry_count[locator] == 0) begin
            digest_entry.delete(entry_digest[locator]);
            entry_digest.delete(locator);
            entry_count.delete(locator);
          end
        end
      end
      default:
        fail($sformatf("UPDATE with action %0d", action));
    endcase

    updates_applied++;
    entry.action  = action;
    entry.digest  = digest;
    entry.locator = locator;
    updates_arrived.push_back(entry);
    match_updates();
  endfunction

  function automatic void answer_miss(logic [511:0] data);
    logic [1:0]   tag;
    logic [255:0] digest;
    logic [511:0] fill;
    longint       due;
    longint       count;

    tag    = data[257:256];
    digest = data[255:0];
    if (data[507:258] != '0)
      fail($sformatf("MISS with unused bits set: %h", data));
    if (tag_busy[tag])
      fail($sformatf("MISS with tag %0d, which is still outstanding", tag));
    tag_busy[tag] = 1;
    miss_total++;
    if (misses_of.exists(digest))
      misses_of[digest]++;
    else
      misses_of[digest] = 1;

    // The fill reflects every update taken before this miss
    fill = '0;
    fill[511:508] = FILL_FILL;
    fill[1:0]     = tag;
    if (digest_entry.exists(digest)) begin
      count        = entry_count[digest_entry[digest]];
      fill[4]      = 1'b1;
      fill[63:32]  = digest_entry[digest];
      fill[95:64]  = (count > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(count);
    end

    due = cycle + random_range(latency_min, latency_max);
    if (slow_armed && digest == slow_digest) begin
      due        = NEVER;
      slow_armed = 0;
      slow_tag   = tag;
    end
    push_fill(fill, due, 1);
    responses_pending++;
  endfunction

  function automatic void grant_range(logic [511:0] data);
    logic [511:0] fill;
    int           size;
    if (data[507:0] != '0)
      fail($sformatf("RANGE with unused bits set: %h", data));
    ranges_requested++;
    fill = '0;
    fill[511:508] = FILL_GRANT;
    size          = random_range(range_size, range_size_max);
    fill[63:32]   = 32'(size);
    fill[31:0]    = next_locator;
    next_locator += 32'(size);
    push_fill(fill, hold_grants ? NEVER : cycle + random_range(grant_latency, grant_latency_max), 1);
    responses_pending++;
  endfunction

  function automatic void take_request(logic [511:0] data);
    case (data[511:508])
      REQ_MISS:   answer_miss(data);
      REQ_UPDATE: apply_update(data);
      REQ_RANGE:  grant_range(data);
      default:    fail($sformatf("request of type %0d: %h", data[511:508], data));
    endcase
  endfunction

  function automatic void fill_taken();
    if (offer.response) begin
      if (offer.data[511:508] == FILL_FILL)
        tag_busy[offer.data[1:0]] = 0;
      else begin
        for (int index = 0; index < int'(offer.data[63:32]); index++)
          locator_granted[offer.data[31:0] + 32'(index)] = 1;
        grants_sent++;
      end
      responses_pending--;
    end
    offer_active = 0;
  endfunction

  // ========================================================================
  // Start-up image
  // ========================================================================

  logic [63:0] image [4][256];

  function automatic void set_bloom_bits(logic [255:0] digest);
    for (int partition = 0; partition < 4; partition++)
      image[partition][digest[14*partition +: 8]][digest[14*partition + 8 +: 6]] = 1'b1;
  endfunction

  function automatic void start_up();
    logic [31:0]  locator;
    logic [511:0] fill;

    if (image_mode == IMAGE_INDEX) begin
      for (int partition = 0; partition < 4; partition++)
        for (int row = 0; row < 256; row++)
          image[partition][row] = '0;
      if (entry_digest.first(locator) != 0) begin
        do
          set_bloom_bits(entry_digest[locator]);
        while (entry_digest.next(locator) != 0);
      end
      foreach (decoys[index])
        set_bloom_bits(decoys[index]);
      for (int partition = 0; partition < 4; partition++)
        for (int row = 0; row < 256; row++) begin
          fill = '0;
          fill[511:508] = FILL_BLOOM_ROW;
          fill[73:72]   = 2'(partition);
          fill[71:64]   = 8'(row);
          fill[63:0]    = image[partition][row];
          push_fill(fill, cycle, 0);
        end
    end

    fill = '0;
    fill[511:508] = FILL_BLOOM_END;
    push_fill(fill, hold_end ? NEVER : cycle, 0);
  endfunction

  function automatic void clear_protocol();
    fills.delete();
    offer_active      = 0;
    tag_busy          = '{default: 0};
    slow_tag          = -1;
    slow_armed        = 0;
    responses_pending = 0;
    ranges_requested  = 0;
    updates_expected.delete();
    updates_arrived.delete();
  endfunction

  // ========================================================================
  // Port processes
  // ========================================================================

  // Sample at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (rst_n && !in_reset && !suspended) begin
      if (req_valid && req_ready)
        take_request(req_data);
      if (fill_valid && fill_ready)
        fill_taken();
    end
  end

  // Drive at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!in_reset || !seen_reset)
        clear_protocol();
      in_reset   = 1;
      seen_reset = 1;
      suspended  = 0;
      req_ready  <= 1'b0;
      fill_valid <= 1'b0;
    end
    else if (suspended) begin
      req_ready  <= 1'b0;
      fill_valid <= 1'b0;
    end
    else if (!seen_reset) begin
      if (random_start) begin
        req_ready  <= next_random() % 2 == 1;
        fill_valid <= next_random() % 2 == 1;
        fill_data  <= {8{next_random()}};
      end
    end
    else begin
      if (in_reset) begin
        in_reset = 0;
        start_up();
      end

      if (!offer_active) begin
        int chosen;
        chosen = -1;
        fill_valid <= 1'b0;
        if (!chance(fill_gap_percent)) begin
          foreach (fills[index])
            if (chosen < 0 && fills[index].due <= cycle)
              chosen = index;
        end
        if (chosen >= 0) begin
          offer        = fills[chosen];
          offer_active = 1;
          fills.delete(chosen);
          fill_valid <= 1'b1;
          fill_data  <= offer.data;
        end
      end

      if (serial)
        req_ready <= responses_pending == 0;
      else
        req_ready <= chance(ready_percent);
    end
  end

endmodule
