`timescale 1ns/1ps
//------------------------------------------------------------------------------
// ipe_xcheck_tb.sv
// Four-state check of control outputs after reset
//------------------------------------------------------------------------------

module ipe_xcheck_tb;

  import ipe_pkg::*;

  //----------------------------------------------------------------------------
  // Clocks and ports
  //----------------------------------------------------------------------------

  localparam real PERIOD_NS    = 1.176;
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES   = 600;

  logic         clk_core        = 1'b0;
  logic         clk_scan        = 1'b0;
  logic         rst_n           = 1'b0;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [15:0]  scan_in         = '0;
  wire  [15:0]  scan_out;

  logic         leg_in_valid    = 1'b0;
  wire          leg_in_ready;
  logic [159:0] leg_in_data     = '0;
  wire          leg_out_valid;
  logic         leg_out_ready   = 1'b1;
  wire  [159:0] leg_out_data;
  logic         strat_in_valid  = 1'b0;
  wire          strat_in_ready;
  logic [159:0] strat_in_data   = '0;
  wire          strat_out_valid;
  logic         strat_out_ready = 1'b1;
  wire  [159:0] strat_out_data;

  ipe_top dut (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .leg_in_valid    (leg_in_valid),
    .leg_in_ready    (leg_in_ready),
    .leg_in_data     (leg_in_data),
    .leg_out_valid   (leg_out_valid),
    .leg_out_ready   (leg_out_ready),
    .leg_out_data    (leg_out_data),
    .strat_in_valid  (strat_in_valid),
    .strat_in_ready  (strat_in_ready),
    .strat_in_data   (strat_in_data),
    .strat_out_valid (strat_out_valid),
    .strat_out_ready (strat_out_ready),
    .strat_out_data  (strat_out_data)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #5.0 clk_scan = ~clk_scan;

  //----------------------------------------------------------------------------
  // Control outputs at every edge
  //----------------------------------------------------------------------------

  integer edges       = 0;
  integer unknowns    = 0;
  integer checked     = 0;
  integer leg_beats   = 0;
  integer strat_beats = 0;
  integer waited;

  // Judging starts at the third edge with reset low, once the registered reset
  // has reached the units
  always @(posedge clk_core) begin
    edges = edges + 1;
    if (edges > 3) begin
      checked = checked + 1;
      if ((^{leg_in_ready, strat_in_ready, leg_out_valid, strat_out_valid}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 5)
          $display("edge %0d: leg_in_ready %b strat_in_ready %b leg_out_valid %b strat_out_valid %b",
                   edges, leg_in_ready, strat_in_ready, leg_out_valid, strat_out_valid);
      end
      if (leg_out_valid === 1'b1)
        leg_beats = leg_beats + 1;
      if (strat_out_valid === 1'b1)
        strat_beats = strat_beats + 1;
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------

  task automatic send_leg(input logic [159:0] packet);
    @(negedge clk_core);
    leg_in_data  = packet;
    leg_in_valid = 1'b1;
    @(posedge clk_core);
    waited = 0;
    while (leg_in_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    @(negedge clk_core);
    leg_in_valid = 1'b0;
  endtask

  task automatic send_strat(input logic [159:0] packet);
    @(negedge clk_core);
    strat_in_data  = packet;
    strat_in_valid = 1'b1;
    @(posedge clk_core);
    waited = 0;
    while (strat_in_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    @(negedge clk_core);
    strat_in_valid = 1'b0;
  endtask

  // A few packets once the clear has ended, so the idle state is left once
  initial begin
    logic [159:0] packet;
    strat_def_t   definition;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 8) @(negedge clk_core);

    // Strategy 0.0 = leg 1 - leg 2, listed on both legs
    packet          = '0;
    packet[159:156] = PKT_CONFIG;
    packet[155:152] = CFG_DEFINITION;
    definition         = '0;
    definition.leg_a   = 6'd1;
    definition.leg_b   = 6'd2;
    definition.enable  = 1'b1;
    definition.qty_cap = 22'd100;
    packet[63:0]       = definition;
    send_leg(packet);
    packet[155:152] = CFG_FANOUT;
    packet[63:0]    = {3'd0, 1'b1, 48'd0, 12'h800};
    send_leg(packet);
    packet[155:152] = CFG_LEG_TABLE;
    packet[150:140] = 11'd1;
    packet[63:0]    = 64'h400;
    send_leg(packet);
    packet[150:140] = 11'd2;
    send_leg(packet);

    // Books on both legs and the strategy, then a status request
    packet          = '0;
    packet[159:156] = PKT_BOOK;
    packet[155:150] = 6'd2;
    packet[107:0]   = {22'd10, 32'd105, 22'd10, 32'd100};
    send_leg(packet);
    packet[155:150] = 6'd1;
    packet[107:0]   = {22'd10, 32'd305, 22'd10, 32'd300};
    send_leg(packet);
    packet          = '0;
    packet[159:156] = PKT_BOOK;
    packet[107:0]   = {22'd5, 32'd203, 22'd5, 32'd197};
    send_strat(packet);
    packet          = '0;
    packet[159:156] = PKT_STATUS;
    packet[155:152] = STS_COUNTERS_A;
    send_leg(packet);

    repeat (RUN_CYCLES) @(negedge clk_core);
    $display("%0d edges checked, %0d leg_out and %0d strat_out valid cycles", checked, leg_beats, strat_beats);
    if (unknowns == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d edges with an unknown control output", unknowns);
    $finish;
  end

endmodule
