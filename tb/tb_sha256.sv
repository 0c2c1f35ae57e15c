// ==========================================================================
// tb_sha256.sv   SHA-256 reference digest for the testbench
// ==========================================================================

package tb_sha256;

  typedef byte unsigned byte_queue_t[$];

  localparam logic [31:0] ROUND_CONSTANT [64] = '{
    32'h428A2F98, 32'h71374491, 32'hB5C0FBCF, 32'hE9B5DBA5,
    32'h3956C25B, 32'h59F111F1, 32'h923F82A4, 32'hAB1C5ED5,
    32'hD807AA98, 32'h12835B01, 32'h243185BE, 32'h550C7DC3,
    32'h72BE5D74, 32'h80DEB1FE, 32'h9BDC06A7, 32'hC19BF174,
    32'hE49B69C1, 32'hEFBE4786, 32'h0FC19DC6, 32'h240CA1CC,
    32'h2DE92C6F, 32'h4A7484AA, 32'h5CB0A9DC, 32'h76F988DA,
    32'h983E5152, 32'hA831C66D, 32'hB00327C8, 32'hBF597FC7,
    32'hC6E00BF3, 32'hD5A79147, 32'h06CA6351, 32'h14292967,
    32'h27B70A85, 32'h2E1B2138, 32'h4D2C6DFC, 32'h53380D13,
    32'h650A7354, 32'h766A0ABB, 32'h81C2C92E, 32'h92722C85,
    32'hA2BFE8A1, 32'hA81A664B, 32'hC24B8B70, 32'hC76C51A3,
    32'hD192E819, 32'hD6990624, 32'hF40E3585, 32'h106AA070,
    32'h19A4C116, 32'h1E376C08, 32'h2748774C, 32'h34B0BCB5,
    32'h391C0CB3, 32'h4ED8AA4A, 32'h5B9CCA4F, 32'h682E6FF3,
    32'h748F82EE, 32'h78A5636F, 32'h84C87814, 32'h8CC70208,
    32'h90BEFFFA, 32'hA4506CEB, 32'hBEF9A3F7, 32'hC67178F2
  };

  localparam logic [31:0] INITIAL_HASH [8] = '{
    32'h6A09E667, 32'hBB67AE85, 32'h3C6EF372, 32'hA54FF53A,
    32'h510E527F, 32'h9B05688C, 32'h1F83D9AB, 32'h5BE0CD19
  };

  function automatic logic [31:0] rotr(logic [31:0] value, int amount);
    return (value >> amount) | (value << (32 - amount));
  endfunction

  function automatic logic [255:0] digest(input byte unsigned message[$]);
    logic [31:0] hash [8];
    logic [31:0] schedule [64];
    logic [31:0] a, b, c, d, e, f, g, h;
    logic [31:0] sum1, choose, temp1, sum0, majority, temp2;
    logic [31:0] sigma0, sigma1;
    byte unsigned padded[$];
    longint bit_length;

    // Standard padding
    padded = message;
    bit_length = longint'(message.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 64 != 56)
      padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--)
      padded.push_back(8'(bit_length >> (8 * i)));

    for (int i = 0; i < 8; i++)
      hash[i] = INITIAL_HASH[i];

    for (int block = 0; block < padded.size(); block += 64) begin

      // Message schedule
      for (int i = 0; i < 16; i++)
        schedule[i] = {padded[block + 4 * i],     padded[block + 4 * i + 1],
                       padded[block + 4 * i + 2], padded[block + 4 * i + 3]};
      for (int i = 16; i < 64; i++) begin
        sigma0 = rotr(schedule[i-15], 7) ^ rotr(schedule[i-15], 18) ^ (schedule[i-15] >> 3);
        sigma1 = rotr(schedule[i-2], 17) ^ rotr(schedule[i-2], 19) ^ (schedule[i-2] >> 10);
        schedule[i] = schedule[i-16] + sigma0 + schedule[i-7] + sigma1;
      end

      // Compression rounds
      {a, b, c, d, e, f, g, h} = {hash[0], hash[1], hash[2], hash[3],
                                  hash[4], hash[5], hash[6], hash[7]};
      for (int i = 0; i < 64; i++) begin
        sum1     = rotr(e, 6) ^ rotr(e, 11) ^ rotr(e, 25);
        choose   = (e & f) ^ (~e & g);
        temp1    = h + sum1 + choose + ROUND_CONSTANT[i] + schedule[i];
        sum0     = rotr(a, 2) ^ rotr(a, 13) ^ rotr(a, 22);
        majority = (a & b) ^ (a & c) ^ (b & c);
        temp2    = sum0 + majority;
        h = g;
        g = f;
        f = e;
        e = d + temp1;
        d = c;
        c = b;
        b = a;
        a = temp1 + temp2;
      end

      hash[0] += a;
      hash[1] += b;
      hash[2] += c;
      hash[3] += d;
      hash[4] += e;
      hash[5] += f;
      hash[6] += g;
      hash[7] += h;
    end

    return {hash[0], hash[1], hash[2], hash[3], hash[4], hash[5], hash[6], hash[7]};
  endfunction

endpackage
