// ==========================================================================
// scan_tb.sv   Shift test of every scan chain in a netlist
// ==========================================================================

`timescale 1ns / 1ps

`ifndef SCAN_DUT
  `define SCAN_DUT dedup_lane
`endif

`ifndef SCAN_WIDTH
  `define SCAN_WIDTH 4
`endif

module scan_tb;

  localparam int  WIDTH       = `SCAN_WIDTH;
  localparam int  CLOCK_CORE  = 0;
  localparam int  CLOCK_RING  = 1;
  localparam real HALF_PERIOD = 5.0;

  // ========================================================================
  // Design under test
  // ========================================================================

  // Shift mode holds scan_en and test_mode at 1. Functional inputs stay
  // open because no flop reads its D pin while scan_en is 1.
  logic             clk        = 1'b0;
  logic             ring_clk   = 1'b0;
  logic             rst_n      = 1'b1;
  logic             ring_rst_n = 1'b1;
  logic             scan_en    = 1'b1;
  logic             test_mode  = 1'b1;
  logic [WIDTH-1:0] scan_in    = '0;
  wire  [WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ========================================================================
  // Chain table
  // ========================================================================

  int length      [WIDTH];
  int inversion   [WIDTH];
  int clock_of    [WIDTH];
  int checked     [WIDTH];
  int errors      [WIDTH];
  int first_error [WIDTH];

  task automatic read_table(string path);
    int file;
    int chains;
    int chain;
    int chain_length;
    int chain_inversion;
    int chain_clock;
    bit listed [WIDTH];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open chain table %s", path);
    end
    if ($fscanf(file, "%d", chains) != 1 || chains != WIDTH) begin
      $fatal(1, "scan_tb: chain table lists %0d chains, the design has %0d", chains, WIDTH);
    end

    for (int row = 0; row < chains; row++) begin
      if ($fscanf(file, "%d %d %d %d", chain, chain_length, chain_inversion, chain_clock) != 4) begin
        $fatal(1, "scan_tb: chain table row %0d is unreadable", row);
      end
      if (chain < 0 || chain >= WIDTH || listed[chain] || chain_length < 1
          || chain_inversion < 0 || chain_inversion > 1
          || chain_clock < CLOCK_CORE || chain_clock > CLOCK_RING) begin
        $fatal(1, "scan_tb: chain table row %0d is invalid", row);
      end
      listed[chain]    = 1'b1;
      length[chain]    = chain_length;
      inversion[chain] = chain_inversion;
      clock_of[chain]  = chain_clock;
    end
    $fclose(file);
  endtask

  // ========================================================================
  // Patterns
  // ========================================================================

  // A walking one at a position that differs between chains, then 0011
  // repeated, then a hashed sequence for the rest of the run
  function automatic bit pattern(int chain, int step);
    logic [31:0] mixed;

    if (step < 64) begin
      return step == 9 + chain % 48;
    end
    if (step < 128) begin
      return 1'(((step + chain) >> 1) & 1);
    end
    mixed = 32'(step) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  // ========================================================================
  // Shift
  // ========================================================================

  // Only the chains of one clock are shifted at a time, with the other
  // clock held low, so a flop on the wrong clock breaks its chain
  task automatic shift(int clock);
    int longest;
    int steps;
    int edges;
    bit expected;

    longest = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (clock_of[chain] == clock && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (longest == 0) begin
      return;
    end
    steps = 2 * longest + 64;

    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (clock_of[chain] == clock) begin
          scan_in[chain] = pattern(chain, step);
        end
      end

      #(HALF_PERIOD);
      if (clock == CLOCK_CORE) begin
        clk = 1'b1;
      end
      else begin
        ring_clk = 1'b1;
      end

      // Output after the edge must be the input from length edges before
      #(HALF_PERIOD / 2);
      edges = step + 1;
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (clock_of[chain] == clock && edges >= length[chain]) begin
          expected = pattern(chain, edges - length[chain]) ^ 1'(inversion[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = edges;
            end
            errors[chain]++;
          end
        end
      end

      #(HALF_PERIOD / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < WIDTH; chain++) begin
      if (clock_of[chain] == clock) begin
        scan_in[chain] = 1'b0;
      end
    end
  endtask

  // ========================================================================
  // Run
  // ========================================================================

  initial begin
    string path;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=<table> given");
    end
    read_table(path);

    #(4 * HALF_PERIOD);
    shift(CLOCK_CORE);
    shift(CLOCK_RING);

    for (int chain = 0; chain < WIDTH; chain++) begin
      $display("scan_tb chain %0d length %0d inversion %0d clock %0d checked %0d errors %0d first_error %0d",
               chain, length[chain], inversion[chain], clock_of[chain],
               checked[chain], errors[chain], first_error[chain]);
    end
    $display("scan_tb finished");
    $finish;
  end

endmodule
