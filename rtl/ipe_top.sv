//------------------------------------------------------------------------------
// ipe_top.sv
// Implied-price engine block top
//------------------------------------------------------------------------------

module ipe_top
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic               clk_core,
  input  logic               clk_scan,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out,

  input  logic               leg_in_valid,
  output logic               leg_in_ready,
  input  logic [DATA_W-1:0]  leg_in_data,
  output logic               leg_out_valid,
  input  logic               leg_out_ready,
  output logic [DATA_W-1:0]  leg_out_data,

  input  logic               strat_in_valid,
  output logic               strat_in_ready,
  input  logic [DATA_W-1:0]  strat_in_data,
  output logic               strat_out_valid,
  input  logic               strat_out_ready,
  output logic [DATA_W-1:0]  strat_out_data
);

  // Scan insertion connects the chains
  assign scan_out = '0;

  //----------------------------------------------------------------------------
  // Clock and reset
  //----------------------------------------------------------------------------

  logic                clk;
  logic                reset_west;
  logic                reset_leg_rx;
  logic                reset_strat_rx;
  logic                reset_config;
  logic                reset_walker;
  logic                reset_leg_best;
  logic                reset_leg_tx;
  logic                reset_strat_tx;

  ipe_clock_mux u_clock_mux (
    .clk_core  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk       (clk)
  );

  always_ff @(posedge clk) begin
    reset_west <= !rst_n;
  end

  // Every unit has its own copy of the reset, placed at the unit. The keep
  // attributes stop synthesis from merging the copies into one flop.
  (* keep *) always_ff @(posedge clk) reset_leg_rx   <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_strat_rx <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_config   <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_walker   <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_leg_best <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_leg_tx   <= reset_west;
  (* keep *) always_ff @(posedge clk) reset_strat_tx <= reset_west;

  //----------------------------------------------------------------------------
  // Link handshakes
  //----------------------------------------------------------------------------

  // The link ready and valid outputs are the units' own registers. Each is
  // cleared at the edge that samples rst_n low and held clear until the unit
  // has seen its reset copy, even after a reset of a single cycle.
  logic  link_stop;

  assign link_stop = !rst_n || reset_west;

  //----------------------------------------------------------------------------
  // Start after the clear sweep
  //----------------------------------------------------------------------------

  logic                walker_clear_done;
  logic [N_LANES-1:0]  lane_clear_done;
  logic [N_LANES:0]    clear_seen;
  logic                accept_enable;

  // Each clear_done is registered once on arrival, which makes edge R+260
  // the first that can accept a packet. The walker's reset copy holds the
  // register clear one edge longer, so that after a reset of a single cycle the
  // units' old clear_done values are not taken before they fall.
  always_ff @(posedge clk) begin
    if (reset_west || reset_walker) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= {walker_clear_done, lane_clear_done};
    end
  end

  assign accept_enable = &clear_seen;

  //----------------------------------------------------------------------------
  // Hub signals
  //----------------------------------------------------------------------------

  logic                       update_valid;
  logic [LEG_W-1:0]           update_leg;
  book_t                      update_book;
  logic                       update_taken;
  logic                       config_valid;
  logic [3:0]                 config_table;
  logic [STRAT_W-1:0]         config_address;
  logic [63:0]                config_data;
  logic                       config_taken;
  logic                       status_valid;
  logic [3:0]                 status_item;
  logic [STRAT_W-1:0]         status_address;
  logic [7:0]                 status_tag;
  logic                       status_taken;
  logic                       config_held;
  logic                       leg_update_accepted;
  logic                       leg_packet_dropped;

  logic                       strat_valid;
  logic [LANE_W-1:0]          strat_lane;
  logic [INDEX_W-1:0]         strat_index;
  book_t                      strat_book;
  logic                       strat_taken;
  logic                       strat_rx_empty;
  logic                       strat_update_accepted;
  logic                       strat_packet_dropped;

  leg_entry_t [NUM_LEGS-1:0]  leg_table;
  logic                       fanout_write_valid;
  logic [FANOUT_AW-1:0]       fanout_write_address;
  fanout_word_t               fanout_write_data;
  logic                       status_read_valid;
  logic                       status_read_ready;
  logic [LEG_W-1:0]           status_leg;
  implied_level_t             status_bid;
  implied_level_t             status_offer;
  logic                       response_valid;
  logic [DATA_W-1:0]          response_beat;
  logic                       response_taken;

  logic                       implied_valid;
  logic [LEG_W-1:0]           implied_leg;
  logic                       implied_rescan;
  logic                       implied_taken;
  logic                       steal_valid;
  logic [LEG_W-1:0]           steal_leg;
  implied_book_t              steal_half;
  logic [1:0]                 in_quote_valid;
  in_quote_t [1:0]            in_quote;
  logic                       in_quote_ready;
  logic [1:0]                 best_changes;
  logic                       leg_best_idle;
  logic [1:0]                 quotes_sent;
  logic                       walker_idle;

  //----------------------------------------------------------------------------
  // Lane signals
  //----------------------------------------------------------------------------

  logic [N_LANES-1:0]         dispatch_valid;
  dispatch_t [N_LANES-1:0]    dispatch;
  logic [N_LANES-1:0]         dispatch_credit;
  logic [N_LANES-1:0]         update_credit;
  logic                       broadcast_valid;
  broadcast_t                 broadcast;
  logic [N_LANES-1:0]         def_write_valid;
  def_write_t                 def_write;
  logic [N_LANES-1:0]         lane_idle;
  logic [N_LANES-1:0]         eval_started;
  logic [N_LANES-1:0]         eval_changed;

  logic [1:0]                 quote_valid [N_LANES];
  lane_quote_t [1:0]          quote [N_LANES];
  logic [1:0]                 quote_credit [N_LANES];
  logic [1:0]                 candidate_valid [N_LANES];
  candidate_t [1:0]           candidate [N_LANES];
  logic [1:0]                 candidate_credit [N_LANES];

  //----------------------------------------------------------------------------
  // Ingress
  //----------------------------------------------------------------------------

  ipe_leg_rx #(
    .N_LANES (N_LANES)
  ) u_leg_rx (
    .clk             (clk),
    .rst             (reset_leg_rx),
    .accept_enable   (accept_enable),
    .stop            (link_stop),
    .leg_in_valid    (leg_in_valid),
    .leg_in_ready    (leg_in_ready),
    .leg_in_data     (leg_in_data),
    .update_valid    (update_valid),
    .update_leg      (update_leg),
    .update_book     (update_book),
    .update_taken    (update_taken),
    .config_valid    (config_valid),
    .config_table    (config_table),
    .config_address  (config_address),
    .config_data     (config_data),
    .config_taken    (config_taken),
    .status_valid    (status_valid),
    .status_item     (status_item),
    .status_address  (status_address),
    .status_tag      (status_tag),
    .status_taken    (status_taken),
    .config_held     (config_held),
    .update_accepted (leg_update_accepted),
    .packet_dropped  (leg_packet_dropped)
  );

  ipe_strat_rx #(
    .N_LANES (N_LANES)
  ) u_strat_rx (
    .clk             (clk),
    .rst             (reset_strat_rx),
    .accept_enable   (accept_enable),
    .stop            (link_stop),
    .hold            (config_held),
    .strat_in_valid  (strat_in_valid),
    .strat_in_ready  (strat_in_ready),
    .strat_in_data   (strat_in_data),
    .strat_valid     (strat_valid),
    .strat_lane      (strat_lane),
    .strat_index     (strat_index),
    .strat_book      (strat_book),
    .strat_taken     (strat_taken),
    .empty           (strat_rx_empty),
    .update_accepted (strat_update_accepted),
    .packet_dropped  (strat_packet_dropped)
  );

  //----------------------------------------------------------------------------
  // Configuration and status
  //----------------------------------------------------------------------------

  ipe_config #(
    .N_LANES (N_LANES)
  ) u_config (
    .clk                   (clk),
    .rst                   (reset_config),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .config_table          (config_table),
    .config_address        (config_address),
    .config_data           (config_data),
    .config_taken          (config_taken),
    .status_valid          (status_valid),
    .status_item           (status_item),
    .status_address        (status_address),
    .status_tag            (status_tag),
    .status_taken          (status_taken),
    .walker_idle           (walker_idle),
    .leg_best_idle         (leg_best_idle),
    .strat_rx_empty        (strat_rx_empty),
    .lane_idle             (lane_idle),
    .leg_table             (leg_table),
    .fanout_write_valid    (fanout_write_valid),
    .fanout_write_address  (fanout_write_address),
    .fanout_write_data     (fanout_write_data),
    .def_write_valid       (def_write_valid),
    .def_write             (def_write),
    .status_read_valid     (status_read_valid),
    .status_read_ready     (status_read_ready),
    .status_leg            (status_leg),
    .status_bid            (status_bid),
    .status_offer          (status_offer),
    .response_valid        (response_valid),
    .response_beat         (response_beat),
    .response_taken        (response_taken),
    .leg_update_accepted   (leg_update_accepted),
    .strat_update_accepted (strat_update_accepted),
    .leg_packet_dropped    (leg_packet_dropped),
    .strat_packet_dropped  (strat_packet_dropped),
    .eval_started          (eval_started),
    .eval_changed          (eval_changed),
    .best_changes          (best_changes),
    .quotes_sent           (quotes_sent)
  );

  //----------------------------------------------------------------------------
  // Fan-out walker
  //----------------------------------------------------------------------------

  ipe_walker #(
    .N_LANES (N_LANES)
  ) u_walker (
    .clk                     (clk),
    .rst                     (reset_walker),
    .update_valid            (update_valid),
    .update_leg              (update_leg),
    .update_book             (update_book),
    .update_taken            (update_taken),
    .strat_valid             (strat_valid),
    .strat_lane              (strat_lane),
    .strat_index             (strat_index),
    .strat_book              (strat_book),
    .strat_taken             (strat_taken),
    .leg_table               (leg_table),
    .fanout_write_valid      (fanout_write_valid),
    .fanout_write_address    (fanout_write_address),
    .fanout_write_data       (fanout_write_data),
    .implied_valid           (implied_valid),
    .implied_leg             (implied_leg),
    .implied_rescan          (implied_rescan),
    .implied_taken           (implied_taken),
    .steal_valid             (steal_valid),
    .steal_leg               (steal_leg),
    .steal_half              (steal_half),
    .dispatch_valid          (dispatch_valid),
    .dispatch                (dispatch),
    .dispatch_credit         (dispatch_credit),
    .update_credit           (update_credit),
    .broadcast_valid         (broadcast_valid),
    .broadcast               (broadcast),
    .clear_done              (walker_clear_done),
    .idle                    (walker_idle)
  );

  //----------------------------------------------------------------------------
  // Implied-in table
  //----------------------------------------------------------------------------

  ipe_leg_best #(
    .N_LANES (N_LANES)
  ) u_leg_best (
    .clk               (clk),
    .rst               (reset_leg_best),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate),
    .candidate_credit  (candidate_credit),
    .implied_valid     (implied_valid),
    .implied_leg       (implied_leg),
    .implied_rescan    (implied_rescan),
    .implied_taken     (implied_taken),
    .steal_valid       (steal_valid),
    .steal_leg         (steal_leg),
    .steal_half        (steal_half),
    .in_quote_valid    (in_quote_valid),
    .in_quote          (in_quote),
    .in_quote_ready    (in_quote_ready),
    .status_read_valid (status_read_valid),
    .status_read_ready (status_read_ready),
    .status_leg        (status_leg),
    .best_changes      (best_changes),
    .idle              (leg_best_idle)
  );

  // Status reads share the table read ports with the broadcasts
  assign status_bid   = steal_half.bid;
  assign status_offer = steal_half.offer;

  //----------------------------------------------------------------------------
  // Egress
  //----------------------------------------------------------------------------

  ipe_leg_tx u_leg_tx (
    .clk            (clk),
    .rst            (reset_leg_tx),
    .stop           (link_stop),
    .in_quote_valid (in_quote_valid),
    .in_quote       (in_quote),
    .in_quote_ready (in_quote_ready),
    .status_valid   (response_valid),
    .status_beat    (response_beat),
    .status_taken   (response_taken),
    .leg_out_valid  (leg_out_valid),
    .leg_out_data   (leg_out_data),
    .leg_out_ready  (leg_out_ready)
  );

  ipe_strat_tx #(
    .N_LANES (N_LANES)
  ) u_strat_tx (
    .clk             (clk),
    .rst             (reset_strat_tx),
    .stop            (link_stop),
    .quote_valid     (quote_valid),
    .quote           (quote),
    .quote_credit    (quote_credit),
    .strat_out_valid (strat_out_valid),
    .strat_out_data  (strat_out_data),
    .strat_out_ready (strat_out_ready),
    .quotes_sent     (quotes_sent)
  );

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------

  for (genvar i = 0; i < N_LANES; i++) begin : g_lane
    logic  reset;

    (* keep *) always_ff @(posedge clk) reset <= reset_west;

    ipe_lane #(
      .LANE (i)
    ) u_lane (
      .clk              (clk),
      .rst              (reset),
      .clear_done       (lane_clear_done[i]),
      .idle             (lane_idle[i]),
      .dispatch_valid   (dispatch_valid[i]),
      .dispatch         (dispatch[i]),
      .dispatch_credit  (dispatch_credit[i]),
      .update_credit    (update_credit[i]),
      .broadcast_valid  (broadcast_valid),
      .broadcast        (broadcast),
      .def_write_valid  (def_write_valid[i]),
      .def_write        (def_write),
      .quote_valid      (quote_valid[i]),
      .quote            (quote[i]),
      .quote_credit     (quote_credit[i]),
      .candidate_valid  (candidate_valid[i]),
      .candidate        (candidate[i]),
      .candidate_credit (candidate_credit[i]),
      .eval_started     (eval_started[i]),
      .eval_changed     (eval_changed[i])
    );
  end

endmodule
