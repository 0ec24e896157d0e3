`timescale 1ns/1ps
//------------------------------------------------------------------------------
// ipe_scan_shift_tb.sv
// Scan shift through all chains of a netlist
//------------------------------------------------------------------------------

module ipe_scan_shift_tb #(
  parameter int CYCLES = 6000,
  parameter int WINDOW = 1000
);

  //----------------------------------------------------------------------------
  // Clocks and ports
  //----------------------------------------------------------------------------

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;

  logic         clk_core        = 1'b0;
  logic         clk_scan        = 1'b0;
  logic         rst_n           = 1'b1;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  wire  [15:0]  scan_out;

  wire          leg_in_ready;
  wire          leg_out_valid;
  wire  [159:0] leg_out_data;
  wire          strat_in_ready;
  wire          strat_out_valid;
  wire  [159:0] strat_out_data;

  ipe_top dut (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .leg_in_valid    (1'b0),
    .leg_in_ready    (leg_in_ready),
    .leg_in_data     (160'd0),
    .leg_out_valid   (leg_out_valid),
    .leg_out_ready   (1'b0),
    .leg_out_data    (leg_out_data),
    .strat_in_valid  (1'b0),
    .strat_in_ready  (strat_in_ready),
    .strat_in_data   (160'd0),
    .strat_out_valid (strat_out_valid),
    .strat_out_ready (1'b0),
    .strat_out_data  (strat_out_data)
  );

  //----------------------------------------------------------------------------
  // Patterns and captured outputs
  //----------------------------------------------------------------------------

  bit          pattern [CHAINS][CYCLES];
  logic        seen    [CHAINS][CYCLES];
  int          length  [CHAINS];
  bit          failed = 1'b0;

  function automatic void fill_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int k = 0; k < CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][k] = state[0];
      end
    end
  endfunction

  function automatic void fail(string reason);
    failed = 1'b1;
    $display("SCAN FAIL %s", reason);
  endfunction

  // Bit k that leaves the chain is the one shifted in at k - length + 1. It
  // is inverted once per flop, because every chain flop drives its QN.
  function automatic int match_length(int chain, int source, output int errors, output bit inverted);
    int head;
    errors   = CYCLES;
    inverted = 1'b0;
    for (int delay = 0; delay + WINDOW <= CYCLES; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        head = 0;
        for (int k = delay; k < delay + 64; k++)
          if (seen[chain][k] !== (pattern[source][k - delay] ^ 1'(invert)))
            head++;
        if (head != 0)
          continue;
        errors   = 0;
        inverted = 1'(invert);
        for (int k = delay; k < CYCLES; k++)
          if (seen[chain][k] !== (pattern[source][k - delay] ^ 1'(invert)))
            errors++;
        return delay + 1;
      end
    return 0;
  endfunction

  //----------------------------------------------------------------------------
  // Shift
  //----------------------------------------------------------------------------

  // The pins follow the test sequence: clk_core stays low, scan_mode and
  // scan_en rise with both clocks stopped, then clk_scan shifts.
  initial begin
    int errors;
    int crossed;
    bit inverted;
    int shortest;
    int longest;

    fill_patterns();
    #(PERIOD_NS);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(PERIOD_NS);

    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][k];
      #(PERIOD_NS / 2.0) clk_scan = 1'b1;
      #(PERIOD_NS / 2.0) clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][k] = scan_out[chain];
    end

    // Length and integrity of each chain
    shortest = CYCLES;
    longest  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = match_length(chain, chain, errors, inverted);
      if (length[chain] == 0) begin
        fail($sformatf("chain %0d: the pattern never leaves scan_out[%0d] within %0d shifts", chain, chain,
                       CYCLES - WINDOW));
        for (int source = 0; source < CHAINS; source++)
          if (source != chain && (crossed = match_length(chain, source, errors, inverted)) != 0)
            fail($sformatf("chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d flops", chain,
                           chain, source, crossed));
        continue;
      end
      $display("chain %2d: %0d flops, %0d bits out, %0d wrong", chain, length[chain], CYCLES - length[chain] + 1,
               errors);
      if (inverted != length[chain][0])
        fail($sformatf("chain %0d: %0d flops, but the pattern leaves %s", chain, length[chain],
                       inverted ? "inverted" : "true"));
      if (errors != 0)
        fail($sformatf("chain %0d: %0d of %0d bits out of scan_out[%0d] differ from the pattern", chain, errors,
                       CYCLES - length[chain] + 1, chain));
      if (length[chain] < shortest)
        shortest = length[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (longest - shortest > 1)
      fail($sformatf("chain lengths from %0d to %0d flops", shortest, longest));

    if (!failed)
      $display("SCAN PASS %0d chains of %0d to %0d flops, %0d shifts", CHAINS, shortest, longest, CYCLES);
    $finish;
  end

endmodule
