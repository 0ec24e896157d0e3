//------------------------------------------------------------------------------
// ipe_config.sv
// Leg table, configuration writes, status and counters
//------------------------------------------------------------------------------

module ipe_config
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       config_valid,
  input  logic [3:0]                 config_table,
  input  logic [STRAT_W-1:0]         config_address,
  input  logic [63:0]                config_data,
  output logic                       config_taken,

  input  logic                       status_valid,
  input  logic [3:0]                 status_item,
  input  logic [STRAT_W-1:0]         status_address,
  input  logic [7:0]                 status_tag,
  output logic                       status_taken,

  input  logic                       walker_idle,
  input  logic                       leg_best_idle,
  input  logic                       strat_rx_empty,
  input  logic [N_LANES-1:0]         lane_idle,

  output leg_entry_t [NUM_LEGS-1:0]  leg_table,
  output logic                       fanout_write_valid,
  output logic [FANOUT_AW-1:0]       fanout_write_address,
  output fanout_word_t               fanout_write_data,
  output logic [N_LANES-1:0]         def_write_valid,
  output def_write_t                 def_write,

  output logic                       status_read_valid,
  input  logic                       status_read_ready,
  output logic [LEG_W-1:0]           status_leg,
  input  implied_level_t             status_bid,
  input  implied_level_t             status_offer,
  output logic                       response_valid,
  output logic [DATA_W-1:0]          response_beat,
  input  logic                       response_taken,

  input  logic                       leg_update_accepted,
  input  logic                       strat_update_accepted,
  input  logic                       leg_packet_dropped,
  input  logic                       strat_packet_dropped,
  input  logic [N_LANES-1:0]         eval_started,
  input  logic [N_LANES-1:0]         eval_changed,
  input  logic [1:0]                 best_changes,
  input  logic [1:0]                 quotes_sent
);

  localparam int COUNT_W        = 32;
  localparam int QUIET_CYCLES   = 5;
  localparam int QUIET_CYCLES_W = 3;

  //----------------------------------------------------------------------------
  // Lane transport registers
  //----------------------------------------------------------------------------

  logic [N_LANES-1:0]  lane_idle_seen;
  logic [N_LANES-1:0]  eval_started_seen;
  logic [N_LANES-1:0]  eval_changed_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_idle_seen    <= '0;
      eval_started_seen <= '0;
      eval_changed_seen <= '0;
    end else begin
      lane_idle_seen    <= lane_idle;
      eval_started_seen <= eval_started;
      eval_changed_seen <= eval_changed;
    end
  end

  //----------------------------------------------------------------------------
  // Block idle
  //----------------------------------------------------------------------------

  logic                      quiet;
  logic [QUIET_CYCLES_W-1:0] quiet_cycles;

  always_comb begin
    quiet = walker_idle && leg_best_idle && strat_rx_empty && &lane_idle_seen
         && !fanout_write_valid && def_write_valid == '0;
  end

  // A write waits at the head of leg_in until the block has been quiet for
  // QUIET_CYCLES cycles in a row, counted from its arrival there. The lane
  // idle flags arrive two edges after the lane state they describe, and a
  // definition write reaches that state one edge after it is applied, so the
  // work that one write starts is seen before the next write can be taken.
  always_ff @(posedge clk) begin
    if (rst || config_taken || !config_valid || !quiet) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != QUIET_CYCLES_W'(QUIET_CYCLES - 1)) begin
      quiet_cycles <= quiet_cycles + QUIET_CYCLES_W'(1);
    end
  end

  assign config_taken = config_valid && quiet && quiet_cycles == QUIET_CYCLES_W'(QUIET_CYCLES - 1);

  //----------------------------------------------------------------------------
  // Configuration writes
  //----------------------------------------------------------------------------

  logic  table_write;

  assign table_write = config_taken && config_table == CFG_LEG_TABLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      fanout_write_valid <= 1'b0;
      def_write_valid    <= '0;
    end else begin
      fanout_write_valid <= config_taken && config_table == CFG_FANOUT;
      for (int l = 0; l < N_LANES; l++) begin
        def_write_valid[l] <= config_taken && config_table == CFG_DEFINITION
                           && config_address[STRAT_W-1:INDEX_W] == LANE_W'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_taken) begin
      fanout_write_address <= config_address[FANOUT_AW-1:0];
      fanout_write_data    <= config_data;
      def_write            <= {config_address[INDEX_W-1:0], config_data};
    end
  end

  // Leg table, one clock gate per entry
  for (genvar x = 0; x < NUM_LEGS; x++) begin : g_leg
    logic        entry_enable;
    logic        entry_clk;
    leg_entry_t  entry_n;

    assign entry_enable = rst || (table_write && config_address[LEG_W-1:0] == LEG_W'(x));

    ipe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .clk_gated (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_n <= '1;
      end else begin
        entry_n <= ~config_data[$bits(leg_entry_t)-1:0];
      end
    end

    assign leg_table[x] = ~entry_n;
  end

  //----------------------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------------------

  function automatic logic [2:0] ones(input logic [N_LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int l = 0; l < N_LANES; l++) begin
      total = total + 3'(bits[l]);
    end
    return total;
  endfunction

  logic [COUNT_W-1:0]  leg_updates;
  logic [COUNT_W-1:0]  strat_updates;
  logic [COUNT_W-1:0]  config_writes;
  logic [COUNT_W-1:0]  dropped;
  logic [COUNT_W-1:0]  evals_started;
  logic [COUNT_W-1:0]  evals_changed;
  logic [COUNT_W-1:0]  implied_changes;
  logic [COUNT_W-1:0]  implied_out_sent;

  // Count events are registered before the adders
  logic                leg_update_seen;
  logic                strat_update_seen;
  logic                config_write_seen;
  logic [1:0]          dropped_seen;
  logic [1:0]          best_changes_seen;
  logic [1:0]          quotes_sent_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      leg_update_seen   <= 1'b0;
      strat_update_seen <= 1'b0;
      config_write_seen <= 1'b0;
      dropped_seen      <= '0;
      best_changes_seen <= '0;
      quotes_sent_seen  <= '0;
    end else begin
      leg_update_seen   <= leg_update_accepted;
      strat_update_seen <= strat_update_accepted;
      config_write_seen <= config_taken;
      dropped_seen      <= 2'(leg_packet_dropped) + 2'(strat_packet_dropped);
      best_changes_seen <= best_changes;
      quotes_sent_seen  <= quotes_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      leg_updates      <= '0;
      strat_updates    <= '0;
      config_writes    <= '0;
      dropped          <= '0;
      evals_started    <= '0;
      evals_changed    <= '0;
      implied_changes  <= '0;
      implied_out_sent <= '0;
    end else begin
      leg_updates      <= leg_updates + COUNT_W'(leg_update_seen);
      strat_updates    <= strat_updates + COUNT_W'(strat_update_seen);
      config_writes    <= config_writes + COUNT_W'(config_write_seen);
      dropped          <= dropped + COUNT_W'(dropped_seen);
      evals_started    <= evals_started + COUNT_W'(ones(eval_started_seen));
      evals_changed    <= evals_changed + COUNT_W'(ones(eval_changed_seen));
      implied_changes  <= implied_changes + COUNT_W'(best_changes_seen);
      implied_out_sent <= implied_out_sent + COUNT_W'(quotes_sent_seen);
    end
  end

  //----------------------------------------------------------------------------
  // Status responses
  //----------------------------------------------------------------------------

  logic [127:0]  status_data;
  logic          status_free;

  always_comb begin
    status_leg   = status_address[LEG_W-1:0];
    // A request waits while a leg link event is still on its way to the
    // counters, so that the response includes every earlier packet.
    status_free  = status_valid && !response_valid
                && !leg_update_seen && !config_write_seen && dropped_seen == '0;

    // A best-level read borrows the table ports of u_leg_best for one cycle
    status_read_valid = status_free && (status_item == STS_BEST_BID || status_item == STS_BEST_OFFER);
    status_taken      = status_free && (status_read_ready || !status_read_valid);

    case (status_item)
      STS_COUNTERS_A: status_data = {dropped, config_writes, strat_updates, leg_updates};
      STS_COUNTERS_B: status_data = {implied_out_sent, implied_changes, evals_changed, evals_started};
      STS_BEST_BID:   status_data = 128'(status_bid);
      STS_BEST_OFFER: status_data = 128'(status_offer);
      STS_LEG_TABLE:  status_data = 128'(leg_table[status_leg]);
      default:        status_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else if (status_taken) begin
      response_valid <= 1'b1;
    end else if (response_taken) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_taken) begin
      response_beat <= {PKT_STATUS, status_item, 1'b0, status_address, status_tag, 4'd0,
                        status_data};
    end
  end

endmodule
