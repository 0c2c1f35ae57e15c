// ==========================================================================
// lane_sha256.sv   SHA-256 engine, one round a cycle
// ==========================================================================

module lane_sha256 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         block_ready,
  input  logic [511:0] block,
  input  logic         block_last,
  input  logic [15:0]  block_length,
  output logic         take,

  output logic         record_valid,
  output logic [255:0] record_digest,
  output logic [15:0]  record_length,
  input  logic         record_taken
);

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [255:0] INITIAL_HASH = {
    32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
    32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19
  };

  function automatic logic [31:0] round_constant(input logic [5:0] index);
    case (index)
      6'd0  : round_constant = 32'h428A2F98;
      6'd1  : round_constant = 32'h71374491;
      6'd2  : round_constant = 32'hB5C0FBCF;
      6'd3  : round_constant = 32'hE9B5DBA5;
      6'd4  : round_constant = 32'h3956C25B;
      6'd5  : round_constant = 32'h59F111F1;
      6'd6  : round_constant = 32'h923F82A4;
      6'd7  : round_constant = 32'hAB1C5ED5;
      6'd8  : round_constant = 32'hD807AA98;
      6'd9  : round_constant = 32'h12835B01;
      6'd10 : round_constant = 32'h243185BE;
      6'd11 : round_constant = 32'h550C7DC3;
      6'd12 : round_constant = 32'h72BE5D74;
      6'd13 : round_constant = 32'h80DEB1FE;
      6'd14 : round_constant = 32'h9BDC06A7;
      6'd15 : round_constant = 32'hC19BF174;
      6'd16 : round_constant = 32'hE49B69C1;
      6'd17 : round_constant = 32'hEFBE4786;
      6'd18 : round_constant = 32'h0FC19DC6;
      6'd19 : round_constant = 32'h240CA1CC;
      6'd20 : round_constant = 32'h2DE92C6F;
      6'd21 : round_constant = 32'h4A7484AA;
      6'd22 : round_constant = 32'h5CB0A9DC;
      6'd23 : round_constant = 32'h76F988DA;
      6'd24 : round_constant = 32'h983E5152;
      6'd25 : round_constant = 32'hA831C66D;
      6'd26 : round_constant = 32'hB00327C8;
      6'd27 : round_constant = 32'hBF597FC7;
      6'd28 : round_constant = 32'hC6E00BF3;
      6'd29 : round_constant = 32'hD5A79147;
      6'd30 : round_constant = 32'h06CA6351;
      6'd31 : round_constant = 32'h14292967;
      6'd32 : round_constant = 32'h27B70A85;
      6'd33 : round_constant = 32'h2E1B2138;
      6'd34 : round_constant = 32'h4D2C6DFC;
      6'd35 : round_constant = 32'h53380D13;
      6'd36 : round_constant = 32'h650A7354;
      6'd37 : round_constant = 32'h766A0ABB;
      6'd38 : round_constant = 32'h81C2C92E;
      6'd39 : round_constant = 32'h92722C85;
      6'd40 : round_constant = 32'hA2BFE8A1;
      6'd41 : round_constant = 32'hA81A664B;
      6'd42 : round_constant = 32'hC24B8B70;
      6'd43 : round_constant = 32'hC76C51A3;
      6'd44 : round_constant = 32'hD192E819;
      6'd45 : round_constant = 32'hD6990624;
      6'd46 : round_constant = 32'hF40E3585;
      6'd47 : round_constant = 32'h106AA070;
      6'd48 : round_constant = 32'h19A4C116;
      6'd49 : round_constant = 32'h1E376C08;
      6'd50 : round_constant = 32'h2748774C;
      6'd51 : round_constant = 32'h34B0BCB5;
      6'd52 : round_constant = 32'h391C0CB3;
      6'd53 : round_constant = 32'h4ED8AA4A;
      6'd54 : round_constant = 32'h5B9CCA4F;
      6'd55 : round_constant = 32'h682E6FF3;
      6'd56 : round_constant = 32'h748F82EE;
      6'd57 : round_constant = 32'h78A5636F;
      6'd58 : round_constant = 32'h84C87814;
      6'd59 : round_constant = 32'h8CC70208;
      6'd60 : round_constant = 32'h90BEFFFA;
      6'd61 : round_constant = 32'hA4506CEB;
      6'd62 : round_constant = 32'hBEF9A3F7;
      6'd63 : round_constant = 32'hC67178F2;
      default: round_constant = 32'h00000000;
    endcase
  endfunction

  function automatic logic [31:0] rotate(input logic [31:0] value, input int amount);
    rotate = (value >> amount) | (value << (32 - amount));
  endfunction

  function automatic logic [63:0] carry_save(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    carry_save = {carry, sum};
  endfunction

  // ========================================================================
  // State
  // ========================================================================

  logic [7:0][31:0]  work_q;
  logic [7:0][31:0]  work_d;
  logic [15:0][31:0] schedule_q;
  logic [15:0][31:0] schedule_d;
  logic [31:0]       kwh_q;
  logic [31:0]       kwh_d;
  logic [7:0][31:0]  hash_q;

  logic [6:0]        round_q;
  logic [6:0]        round_d;
  logic [5:0]        constant_index_q;
  logic [5:0]        constant_index_d;
  logic              running_q;
  logic              running_d;
  logic              first_q;
  logic              first_d;
  logic              chain_reset_q;
  logic              chain_reset_d;
  logic              last_q;
  logic              last_d;
  logic [15:0]       length_q;
  logic [15:0]       length_d;

  logic              record_valid_q;
  logic              record_valid_d;
  logic [15:0]       record_length_q;

  // The highest index of each packed group is the first word (a, H0, W[t])
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] d;
  logic [31:0] e;
  logic [31:0] f;
  logic [31:0] g;
  logic [31:0] h;

  assign a = work_q[7];
  assign b = work_q[6];
  assign c = work_q[5];
  assign d = work_q[4];
  assign e = work_q[3];
  assign f = work_q[2];
  assign g = work_q[1];
  assign h = work_q[0];

  // ========================================================================
  // Sequencing
  // ========================================================================

  logic rounding;
  logic final_step;
  logic final_go;
  logic start_from_initial;

  assign rounding   = running_q & ~round_q[6];
  assign final_step = running_q & round_q[6];

  // The digest of a finished chunk waits in the hash registers until the
  // record has been taken, so a final addition must not overwrite it.
  assign final_go = final_step & ~record_valid_q;
  assign take     = block_ready & (~running_q | final_go);

  assign start_from_initial = final_go ? last_q : chain_reset_q;

  // ========================================================================
  // Round
  // ========================================================================

  logic [31:0] big_sigma0;
  logic [31:0] big_sigma1;
  logic [31:0] choose;
  logic [31:0] majority;
  logic [63:0] t1_partial;
  logic [63:0] e_partial;
  logic [63:0] a_partial;
  logic [63:0] a_partial2;
  logic [31:0] round_a;
  logic [31:0] round_e;

  assign big_sigma0 = rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22);
  assign big_sigma1 = rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25);
  assign choose     = (e & f) ^ (~e & g);
  assign majority   = (a & b) ^ (a & c) ^ (b & c);

  // T1 is kept in carry-save form, one carry-propagate adder for each of a and e
  assign t1_partial = carry_save(kwh_q, big_sigma1, choose);
  assign e_partial  = carry_save(t1_partial[31:0], t1_partial[63:32], d);
  assign a_partial  = carry_save(t1_partial[31:0], t1_partial[63:32], big_sigma0);
  assign a_partial2 = carry_save(a_partial[31:0], a_partial[63:32], majority);
  assign round_e    = e_partial[31:0] + e_partial[63:32];
  assign round_a    = a_partial2[31:0] + a_partial2[63:32];

  // ========================================================================
  // Message schedule and K + W + h one round ahead
  // ========================================================================

  logic [31:0] small_sigma0;
  logic [31:0] small_sigma1;
  logic [63:0] schedule_partial;
  logic [63:0] schedule_partial2;
  logic [31:0] schedule_next;
  logic [63:0] kwh_partial;
  logic [31:0] kwh_next;

  assign small_sigma0      = rotate(schedule_q[14], 7) ^ rotate(schedule_q[14], 18) ^ (schedule_q[14] >> 3);
  assign small_sigma1      = rotate(schedule_q[1], 17) ^ rotate(schedule_q[1], 19) ^ (schedule_q[1] >> 10);
  assign schedule_partial  = carry_save(small_sigma1, schedule_q[6], small_sigma0);
  assign schedule_partial2 = carry_save(schedule_partial[31:0], schedule_partial[63:32], schedule_q[15]);
  assign schedule_next     = schedule_partial2[31:0] + schedule_partial2[63:32];

  // g of this round is h of the next one
  assign kwh_partial = carry_save(round_constant(constant_index_q), schedule_q[14], g);
  assign kwh_next    = kwh_partial[31:0] + kwh_partial[63:32];

  // ========================================================================
  // Final addition and start of the next block
  // ========================================================================

  logic [7:0][31:0] chain_base;
  logic [7:0][31:0] hash_sum;
  logic [7:0][31:0] start_value;
  logic [31:0]      block_word0;
  logic [31:0]      start_h;
  logic [31:0]      start_h_extra;
  logic [63:0]      start_partial;
  logic [63:0]      start_partial2;
  logic [31:0]      start_kwh;

  assign chain_base = first_q ? INITIAL_HASH : hash_q;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      hash_sum[word] = chain_base[word] + work_q[word];
    end
  end

  always_comb begin
    if (start_from_initial) begin
      start_value = INITIAL_HASH;
    end
    else if (final_go) begin
      start_value = hash_sum;
    end
    else begin
      start_value = hash_q;
    end
  end

  // K[0] + W[0] + h of the first round, with the final addition of h folded
  // into the same carry-save tree instead of a second adder in series
  assign block_word0   = block[511:480];
  assign start_h       = start_from_initial ? INITIAL_HASH[31:0] : (final_go ? chain_base[0] : hash_q[0]);
  assign start_h_extra = (final_go & ~start_from_initial) ? h : 32'h00000000;

  assign start_partial  = carry_save(round_constant(6'd0), block_word0, start_h);
  assign start_partial2 = carry_save(start_partial[31:0], start_partial[63:32], start_h_extra);
  assign start_kwh      = start_partial2[31:0] + start_partial2[63:32];

  // ========================================================================
  // Datapath registers
  // ========================================================================

  logic              datapath_clk;
  logic              datapath_enable;
  logic [15:0][31:0] schedule_shifted;

  assign schedule_shifted = {schedule_q[14:0], schedule_next};

  assign datapath_enable = take | rounding;

  always_comb begin
    if (take) begin
      work_d     = start_value;
      schedule_d = block;
      kwh_d      = start_kwh;
    end
    else begin
      work_d[7]  = round_a;
      work_d[6]  = a;
      work_d[5]  = b;
      work_d[4]  = c;
      work_d[3]  = round_e;
      work_d[2]  = e;
      work_d[1]  = f;
      work_d[0]  = g;
      schedule_d = schedule_shifted;
      kwh_d      = kwh_next;
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    work_q     <= work_d;
    schedule_q <= schedule_d;
    kwh_q      <= kwh_d;
  end

  // ========================================================================
  // Control registers
  // ========================================================================

  logic control_clk;
  logic control_enable;

  assign control_enable = take | running_q | reset;

  always_comb begin
    round_d          = round_q;
    constant_index_d = constant_index_q + 6'd1;
    running_d        = running_q;
    first_d          = first_q;
    chain_reset_d    = chain_reset_q;
    last_d           = last_q;
    length_d         = length_q;

    if (rounding) begin
      round_d = round_q + 7'd1;
    end

    if (final_go) begin
      running_d     = 1'b0;
      chain_reset_d = last_q;
    end

    if (take) begin
      round_d          = 7'd0;
      constant_index_d = 6'd1;
      running_d        = 1'b1;
      first_d          = start_from_initial;
      chain_reset_d    = 1'b0;
      last_d           = block_last;
      length_d         = block_length;
    end

    if (reset) begin
      round_d       = 7'd0;
      running_d     = 1'b0;
      chain_reset_d = 1'b1;
    end
  end

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    round_q          <= round_d;
    constant_index_q <= constant_index_d;
    running_q        <= running_d;
    first_q          <= first_d;
    chain_reset_q    <= chain_reset_d;
    last_q           <= last_d;
    length_q         <= length_d;
  end

  // ========================================================================
  // Chaining value, later the digest
  // ========================================================================

  logic hash_clk;

  clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (final_go),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_q <= hash_sum;
  end

  // ========================================================================
  // Record
  // ========================================================================

  logic record_clk;
  logic record_enable;

  assign record_enable  = (final_go & last_q) | record_taken | reset;
  assign record_valid_d = (final_go & last_q) & ~reset;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_valid_q  <= record_valid_d;
    record_length_q <= length_q;
  end

  assign record_valid  = record_valid_q;
  assign record_digest = hash_q;
  assign record_length = record_length_q;

endmodule
