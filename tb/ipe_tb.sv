`timescale 1ns/1ps
//------------------------------------------------------------------------------
// ipe_tb.sv
// Self-checking top-level testbench of the engine
//------------------------------------------------------------------------------

module ipe_tb;

  import ipe_pkg::*;
  import ipe_model_pkg::*;

  //----------------------------------------------------------------------------
  // Clocks and ports
  //----------------------------------------------------------------------------

  real           period_ns = 1.176;
  logic          clk_core  = 1'b0;
  logic          clk_scan  = 1'b0;
  logic          rst_n     = 1'b0;
  logic          scan_mode = 1'b0;
  logic          scan_en   = 1'b0;
  logic [15:0]   scan_in   = '0;
  wire  [15:0]   scan_out;

  logic          leg_in_valid    = 1'b0;
  wire           leg_in_ready;
  logic [159:0]  leg_in_data     = '0;
  wire           leg_out_valid;
  logic          leg_out_ready   = 1'b0;
  wire  [159:0]  leg_out_data;
  logic          strat_in_valid  = 1'b0;
  wire           strat_in_ready;
  logic [159:0]  strat_in_data   = '0;
  wire           strat_out_valid;
  logic          strat_out_ready = 1'b0;
  wire  [159:0]  strat_out_data;

  // Port values set by the bench procedures, copied to the ports by the
  // per-cycle process so that the simulator sees every change
  logic          rst_n_drive           = 1'b0;
  logic          leg_in_valid_drive    = 1'b0;
  logic [159:0]  leg_in_data_drive     = '0;
  logic          leg_out_ready_drive   = 1'b0;
  logic          strat_in_valid_drive  = 1'b0;
  logic [159:0]  strat_in_data_drive   = '0;
  logic          strat_out_ready_drive = 1'b0;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  always #5.0 clk_scan = ~clk_scan;

  //----------------------------------------------------------------------------
  // Run control
  //----------------------------------------------------------------------------

  localparam int LATENCY_LIMIT = 14;
  localparam int BARRIER_LEG   = 63;

  string  test_name;
  bit     trace;
  bit     failed      = 1'b0;
  longint cycle       = 0;
  longint cycle_limit = 400000;
  longint edge_now    = 0;

  logic [31:0] random_state = 32'h2545_f491;

  //----------------------------------------------------------------------------
  // Link state
  //----------------------------------------------------------------------------

  localparam int READY_ON     = 0;
  localparam int READY_OFF    = 1;
  localparam int READY_RANDOM = 2;

  logic [159:0] leg_queue   [$];
  logic [159:0] strat_queue [$];
  bit           leg_presenting     = 1'b0;
  bit           strat_presenting   = 1'b0;
  longint       leg_present_edge   = 0;
  longint       strat_present_edge = 0;
  int           leg_gap_max        = 0;
  int           strat_gap_max      = 0;
  int           leg_gap_left       = 0;
  int           strat_gap_left     = 0;

  // Strategy link pacing: one strategy credit per pace_legs accepted leg updates
  bit           pace_enable        = 1'b0;
  int           pace_legs          = 4;
  int           pace_count         = 0;
  int           strat_credit       = 0;

  int           leg_out_mode       = 0;
  int           strat_out_mode     = 0;
  int           leg_out_percent    = 100;
  int           strat_out_percent  = 100;

  bit           leg_out_waiting    = 1'b0;
  bit           strat_out_waiting  = 1'b0;
  logic [159:0] leg_out_held       = '0;
  logic [159:0] strat_out_held     = '0;
  int           quiet_cycles       = 0;
  longint       last_output_edge   = 0;
  event         serviced;

  // Reset tracking
  bit           reset_active       = 1'b0;
  bit           reset_strict       = 1'b0;
  longint       reset_low_edge     = -1;
  longint       reset_high_edge    = -1;
  logic         leg_ready_seen     = 1'b0;
  logic         strat_ready_seen   = 1'b0;

  // Counts since the last reset
  longint       leg_updates            = 0;
  longint       strat_updates          = 0;
  longint       config_writes          = 0;
  longint       dropped_leg            = 0;
  longint       dropped_strat          = 0;
  longint       in_slots               = 0;
  longint       out_slots              = 0;
  longint       leg_accepts            = 0;
  longint       strat_accepts          = 0;
  longint       last_leg_accept_edge   = 0;
  longint       last_strat_accept_edge = 0;
  longint       last_leg_wait          = 0;
  longint       first_quote_edge       = -1;
  longint       leg_accept_gap_min     = 1000000;

  //----------------------------------------------------------------------------
  // Quote records and configuration shadows
  //----------------------------------------------------------------------------

  out_level_t   last_out_bid    [MODEL_IDS];
  out_level_t   last_out_offer  [MODEL_IDS];
  level_t       last_in_bid     [NUM_LEGS];
  level_t       last_in_offer   [NUM_LEGS];

  strat_def_t   planned         [MODEL_IDS];
  bit           listed          [MODEL_IDS];
  logic [10:0]  leg_table       [NUM_LEGS];
  logic [63:0]  fanout          [1024];
  int           fanout_next     = 0;

  // Books and leg-table entries as sent, ahead of acceptance
  book_t        leg_book_next   [NUM_LEGS];
  book_t        strat_book_next [MODEL_IDS];
  logic [10:0]  leg_table_next  [NUM_LEGS];

  // A strategy that must never be priced (second-generation run)
  int           forbidden_id    = -1;

  // Strategies that must send no quote at all, and the implied-in quotes of
  // one watched leg side in order of arrival
  bit           untouched       [MODEL_IDS];
  int           quote_count     [MODEL_IDS][2];
  int           watch_leg       = -1;
  bit           watch_side      = 1'b0;
  level_t       watch_log       [$];

  // Implied-out quotes of one watched strategy side in order of arrival
  int           watch_id        = -1;
  bit           watch_id_side   = 1'b0;
  out_level_t   watch_id_log    [$];

  // Sequences that start from their own reset report a failure and let the
  // run go on with the next sequence
  bit           deferring       = 1'b0;
  bit           sequence_failed = 1'b0;
  string        sequence_label  = "";
  string        sequence_faults [$];
  event         sequence_abort;

  //----------------------------------------------------------------------------
  // Status requests
  //----------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  item;
    logic [10:0] address;
    logic [7:0]  tag;
    bit          settled;
    longint      leg_updates;
    longint      strat_updates;
    longint      config_writes;
    longint      dropped_leg;
    longint      dropped_strat;
    logic [10:0] leg_entry;
    longint      accept_edge;
  } request_t;

  request_t       requests [$];
  logic [7:0]     tag_next = '0;
  bit             tag_settled   [256];
  implied_level_t tag_best      [256];
  bit             tag_best_used [256];

  logic [31:0]    counters_a [4];
  logic [31:0]    counters_b [4];
  logic [127:0]   counters_a_log      [$];
  logic [127:0]   counters_b_log      [$];
  longint         counters_a_log_edge [$];
  longint         status_wait_max    = 0;
  longint         last_response_edge = 0;

  // Latency and workload state
  longint latency_worst = 0;
  int     latency_cases = 0;
  longint fair     [NUM_LEGS];
  bit     has_book [MODEL_IDS];

  localparam int     WORK_PER_LANE = 112;
  localparam int     RATE_LANE     = 3;
  localparam int     SPARE_WORD    = 1023;

  localparam int SEQ_WITHDRAWN_CHALLENGER = 0;
  localparam int SEQ_DISABLED_SOURCE      = 1;
  localparam int SEQ_LIST_MOVED           = 2;
  localparam int SEQ_EQUAL_CANDIDATES     = 3;
  localparam int SEQ_WITHDRAWN_IN_BURST   = 4;
  localparam int SEQ_HELD_CONFLATION      = 5;
  localparam int SEQ_DEFINITIONS          = 6;
  localparam int SEQ_DEFINITION_MEETS     = 7;
  localparam int SEQ_HELD_CANDIDATES      = 8;
  localparam int SEQ_DEFINITION_BEHIND    = 9;
  localparam int SEQ_GUARD_OVERFLOW       = 10;
  localparam int SEQ_NEGATIVE_PRICES      = 11;
  localparam int SEQ_LOWER_SOURCE         = 12;
  localparam longint TOP           = 64'sd2147483647;
  localparam longint BOTTOM        = -64'sd2147483648;

  //----------------------------------------------------------------------------
  // Bench procedures
  //----------------------------------------------------------------------------

  // The procedures are static methods of a class, which Verilator compiles
  // once each. As plain tasks and functions they were inlined at every call
  // site and the bench took many minutes to build.
  class bench;

    static function automatic void fail(string reason);
      if (deferring) begin
        if (!sequence_failed) begin
          sequence_failed = 1'b1;
          sequence_faults.push_back(sequence_label);
          $display("SEQUENCE FAIL %s: %s [test %s, edge %0d]", sequence_label, reason, test_name, edge_now);
        end
        -> sequence_abort;
        return;
      end
      if (failed)
        return;
      failed = 1'b1;
      $display("BENCH FAIL %s [test %s, edge %0d]", reason, test_name, edge_now);
      $finish;
    endfunction

    static function automatic void require(bit condition, string reason);
      if (!condition)
        fail(reason);
    endfunction

    //--------------------------------------------------------------------------
    // Random numbers
    //--------------------------------------------------------------------------

    static function automatic logic [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    // Uniform in [low, high]
    static function automatic int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function automatic bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    //--------------------------------------------------------------------------
    // Packets
    //--------------------------------------------------------------------------

    static function automatic level_t make_level_of(longint price, longint qty);
      level_t level;
      level.price = price[31:0];
      level.qty   = qty[21:0];
      return level;
    endfunction

    static function automatic book_t make_book(longint bid_price, longint bid_qty,
                                        longint offer_price, longint offer_qty);
      book_t book;
      book.bid   = make_level_of(bid_price, bid_qty);
      book.offer = make_level_of(offer_price, offer_qty);
      return book;
    endfunction

    static function automatic logic [159:0] leg_packet(int leg, book_t book);
      logic [159:0] packet;
      packet            = '0;
      packet[159:156]   = PKT_BOOK;
      packet[155:150]   = leg[5:0];
      packet[107:0]     = book;
      return packet;
    endfunction

    static function automatic logic [159:0] strat_packet(int id, book_t book);
      logic [159:0] packet;
      packet            = '0;
      packet[159:156]   = PKT_BOOK;
      packet[155:145]   = id[10:0];
      packet[107:0]     = book;
      return packet;
    endfunction

    static function automatic logic [159:0] config_packet(logic [3:0] table_code, int address, logic [63:0] data);
      logic [159:0] packet;
      packet            = '0;
      packet[159:156]   = PKT_CONFIG;
      packet[155:152]   = table_code;
      packet[150:140]   = address[10:0];
      packet[63:0]      = data;
      return packet;
    endfunction

    static function automatic logic [159:0] status_packet(logic [3:0] item, int address, logic [7:0] tag);
      logic [159:0] packet;
      packet            = '0;
      packet[159:156]   = PKT_STATUS;
      packet[155:152]   = item;
      packet[150:140]   = address[10:0];
      packet[139:132]   = tag;
      return packet;
    endfunction

    static function automatic void send_leg(int leg, book_t book);
      leg_book_next[leg] = book;
      leg_queue.push_back(leg_packet(leg, book));
    endfunction

    static function automatic void send_strat(int id, book_t book);
      if (id_exists(id))
        strat_book_next[id] = book;
      strat_queue.push_back(strat_packet(id, book));
    endfunction

    static function automatic void send_config(logic [3:0] table_code, int address, logic [63:0] data);
      leg_queue.push_back(config_packet(table_code, address, data));
    endfunction

    static function automatic logic [7:0] send_status(logic [3:0] item, int address, bit settled);
      logic [7:0] tag;
      tag                = tag_next;
      tag_next           = tag_next + 8'd1;
      tag_settled[tag]   = settled;
      tag_best_used[tag] = 1'b0;
      leg_queue.push_back(status_packet(item, address, tag));
      return tag;
    endfunction

    //--------------------------------------------------------------------------
    // State after reset
    //--------------------------------------------------------------------------

    static function automatic void clear_state();
      model_reset();
      for (int id = 0; id < MODEL_IDS; id++) begin
        last_out_bid[id]    = '0;
        last_out_offer[id]  = '0;
        planned[id]         = '0;
        listed[id]          = 1'b0;
        strat_book_next[id] = '0;
      end
      for (int x = 0; x < NUM_LEGS; x++) begin
        last_in_bid[x]   = '0;
        last_in_offer[x] = '0;
        leg_table[x]     = '0;
        leg_table_next[x] = '0;
        leg_book_next[x] = '0;
      end
      for (int id = 0; id < MODEL_IDS; id++)
        untouched[id] = 1'b0;
      watch_log.delete();
      watch_id_log.delete();
      for (int w = 0; w < 1024; w++)
        fanout[w] = '0;
      fanout_next   = 0;
      leg_updates   = 0;
      strat_updates = 0;
      config_writes = 0;
      dropped_leg   = 0;
      dropped_strat = 0;
      in_slots      = 0;
      out_slots     = 0;
      counters_a_log.delete();
      counters_b_log.delete();
      counters_a_log_edge.delete();
      requests.delete();
      leg_queue.delete();
      strat_queue.delete();
      for (int i = 0; i < 4; i++) begin
        counters_a[i] = '0;
        counters_b[i] = '0;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Per-cycle service
    //--------------------------------------------------------------------------

    static task automatic step();
      @(serviced);
    endtask

    static task automatic steps(int count);
      repeat (count)
        step();
    endtask

    static function automatic bit in_reset_window();
      if (rst_n_drive == 1'b0)
        return 1'b1;
      return reset_high_edge >= 0 && edge_now <= reset_high_edge + CLEAR_CYCLES + 3;
    endfunction

    static function automatic void drive_reset();
      logic next;
      next = !reset_active;
      if (rst_n_drive == 1'b1 && next == 1'b0) begin
        reset_low_edge  = edge_now;
        reset_high_edge = -1;
        on_reset();
      end
      if (rst_n_drive == 1'b0 && next == 1'b1)
        reset_high_edge = edge_now;
      rst_n_drive = next;
    endfunction

    // Everything in flight is discarded; a presented packet stays presented
    static function automatic void on_reset();
      clear_state();
      leg_out_waiting   = 1'b0;
      strat_out_waiting = 1'b0;
    endfunction

    static function automatic void check_reset_window();
      longint clear_end;
      if (reset_low_edge < 0)
        return;
      clear_end = reset_high_edge + CLEAR_CYCLES + 4;

      // No transfer after the first edge that samples reset low. A transfer at
      // that edge itself is allowed and discarded, since ready is a register.
      if (rst_n_drive == 1'b0 && reset_strict && edge_now > reset_low_edge) begin
        if (leg_presenting && leg_in_ready !== 1'b0)
          fail("leg_in transfer while reset is sampled low");
        if (strat_presenting && strat_in_ready !== 1'b0)
          fail("strat_in transfer while reset is sampled low");
      end

      // Readies low from R to R+259 and high at R+260
      if (rst_n_drive == 1'b1 && reset_high_edge >= 0 && edge_now < clear_end) begin
        if (leg_in_ready !== 1'b0)
          fail($sformatf("leg_in_ready high at R+%0d", edge_now - reset_high_edge));
        if (strat_in_ready !== 1'b0)
          fail($sformatf("strat_in_ready high at R+%0d", edge_now - reset_high_edge));
      end
      if (reset_high_edge >= 0 && edge_now == clear_end) begin
        if (leg_in_ready !== 1'b1 || strat_in_ready !== 1'b1)
          fail("input readies not high at R+260");
      end

      // Output valids low from the edge after reset is sampled low
      if ((rst_n_drive == 1'b0 && reset_strict && edge_now > reset_low_edge) ||
          (reset_high_edge >= 0 && edge_now <= clear_end)) begin
        if (leg_out_valid !== 1'b0 || strat_out_valid !== 1'b0)
          fail("output valid high during reset or clear");
      end
    endfunction

    static function automatic logic choose_ready(int mode, int percent);
      case (mode)
        READY_ON:  return 1'b1;
        READY_OFF: return 1'b0;
        default:   return chance(percent);
      endcase
    endfunction

    static function automatic void service_outputs();
      bit outputs_live;
      outputs_live = !reset_active && reset_low_edge >= 0 &&
                     !(reset_high_edge >= 0 && edge_now <= reset_high_edge + CLEAR_CYCLES + 4);

      if (!outputs_live) begin
        leg_out_ready_drive     = 1'b0;
        strat_out_ready_drive   = 1'b0;
        leg_out_waiting   = 1'b0;
        strat_out_waiting = 1'b0;
        quiet_cycles      = 0;
        return;
      end

      // Valid and data held until taken
      if (leg_out_waiting) begin
        if (leg_out_valid !== 1'b1)
          fail("leg_out_valid dropped before the transfer");
        if (leg_out_data !== leg_out_held)
          fail("leg_out_data changed before the transfer");
      end
      if (strat_out_waiting) begin
        if (strat_out_valid !== 1'b1)
          fail("strat_out_valid dropped before the transfer");
        if (strat_out_data !== strat_out_held)
          fail("strat_out_data changed before the transfer");
      end
      if (leg_out_valid !== 1'b0 && leg_out_valid !== 1'b1)
        fail("leg_out_valid unknown");
      if (strat_out_valid !== 1'b0 && strat_out_valid !== 1'b1)
        fail("strat_out_valid unknown");

      leg_out_ready_drive   = choose_ready(leg_out_mode, leg_out_percent);
      strat_out_ready_drive = choose_ready(strat_out_mode, strat_out_percent);

      if (leg_out_valid && leg_out_ready_drive)
        take_leg_beat(leg_out_data);
      if (strat_out_valid && strat_out_ready_drive)
        take_strat_beat(strat_out_data);

      leg_out_waiting   = leg_out_valid && !leg_out_ready_drive;
      strat_out_waiting = strat_out_valid && !strat_out_ready_drive;
      leg_out_held      = leg_out_data;
      strat_out_held    = strat_out_data;
      quiet_cycles      = (leg_out_valid || strat_out_valid) ? 0 : quiet_cycles + 1;
      if (leg_out_valid || strat_out_valid)
        last_output_edge = edge_now;
    endfunction

    static function automatic void service_inputs();
      bit window;
      window = in_reset_window() || reset_low_edge < 0;

      // leg_in
      if (!leg_presenting) begin
        if (leg_gap_left > 0)
          leg_gap_left--;
        else if (leg_queue.size() > 0 && !reset_active) begin
          leg_in_data_drive      = leg_queue.pop_front();
          leg_presenting   = 1'b1;
          leg_present_edge = edge_now;
        end
      end
      leg_in_valid_drive = leg_presenting;
      if (leg_presenting && leg_ready_seen === 1'b1 && !window) begin
        accept_leg(leg_in_data_drive);
        leg_presenting = 1'b0;
        leg_gap_left   = (leg_gap_max > 0) ? random_range(0, leg_gap_max) : 0;
      end

      // strat_in
      if (!strat_presenting) begin
        if (strat_gap_left > 0)
          strat_gap_left--;
        else if (strat_queue.size() > 0 && !reset_active && (!pace_enable || strat_credit > 0)) begin
          strat_in_data_drive      = strat_queue.pop_front();
          strat_presenting   = 1'b1;
          strat_present_edge = edge_now;
          if (pace_enable)
            strat_credit--;
        end
      end
      strat_in_valid_drive = strat_presenting;
      if (strat_presenting && strat_ready_seen === 1'b1 && !window) begin
        accept_strat(strat_in_data_drive);
        strat_presenting = 1'b0;
        strat_gap_left   = (strat_gap_max > 0) ? random_range(0, strat_gap_max) : 0;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Accepted input packets
    //--------------------------------------------------------------------------

    static function automatic void trace_beat(string link, logic [159:0] data);
      if (trace)
        $display("%0d %s %h", edge_now, link, data);
    endfunction

    static function automatic void accept_leg(logic [159:0] packet);
      logic [3:0]  table_code;
      logic [10:0] address;
      request_t    request;

      if (leg_accepts > 0 && edge_now - last_leg_accept_edge < leg_accept_gap_min)
        leg_accept_gap_min = edge_now - last_leg_accept_edge;
      trace_beat("leg_in   ", packet);
      leg_accepts++;
      last_leg_accept_edge = edge_now;
      last_leg_wait        = edge_now - leg_present_edge;
      table_code           = packet[155:152];
      address              = packet[150:140];

      case (packet[159:156])
        PKT_BOOK: begin
          leg_book[packet[155:150]] = packet[107:0];
          leg_updates++;
          if (pace_enable) begin
            pace_count++;
            if (pace_count >= pace_legs) begin
              pace_count = 0;
              strat_credit++;
            end
          end
        end
        PKT_CONFIG: begin
          case (table_code)
            CFG_DEFINITION:
              if (int'(address[10:8]) < MODEL_LANES) begin
                write_definition(int'(address), packet[63:0]);
                config_writes++;
              end else
                dropped_leg++;
            CFG_FANOUT: begin
              fanout[address[9:0]] = packet[63:0];
              config_writes++;
            end
            CFG_LEG_TABLE: begin
              leg_table[address[5:0]] = packet[10:0];
              config_writes++;
            end
            default:
              dropped_leg++;
          endcase
        end
        PKT_STATUS: begin
          request.item          = table_code;
          request.address       = address;
          request.tag           = packet[139:132];
          request.settled       = tag_settled[packet[139:132]];
          request.leg_updates   = leg_updates;
          request.strat_updates = strat_updates;
          request.config_writes = config_writes;
          request.dropped_leg   = dropped_leg;
          request.dropped_strat = dropped_strat;
          request.leg_entry     = leg_table[address[5:0]];
          request.accept_edge   = edge_now;
          requests.push_back(request);
        end
        default:
          dropped_leg++;
      endcase
    endfunction

    static function automatic void accept_strat(logic [159:0] packet);
      int id;
      trace_beat("strat_in ", packet);
      strat_accepts++;
      last_strat_accept_edge = edge_now;
      id = int'(packet[155:145]);
      if (packet[159:156] == PKT_BOOK && id_exists(id)) begin
        strat_book[id] = packet[107:0];
        strat_updates++;
      end else
        dropped_strat++;
    endfunction

    //--------------------------------------------------------------------------
    // Output beats
    //--------------------------------------------------------------------------

    static function automatic void take_in_quote(in_quote_t quote);
      level_t previous;
      string  where;
      where    = $sformatf("implied-in quote leg %0d side %0d", quote.leg, quote.side);
      previous = quote.side ? last_in_offer[quote.leg] : last_in_bid[quote.leg];
      if (quote.generation != 2'd1)
        fail($sformatf("%s has generation %0d", where, quote.generation));
      if (quote.level.qty == '0 && quote.level.price != '0)
        fail($sformatf("%s is empty with price %0d", where, $signed(quote.level.price)));
      if (!leg_priced[quote.leg] && is_empty(previous))
        fail($sformatf("%s for a leg of no enabled strategy", where));
      if (int'(quote.leg) == watch_leg && quote.side == watch_side)
        watch_log.push_back(quote.level);
      if (quote.side)
        last_in_offer[quote.leg] = quote.level;
      else
        last_in_bid[quote.leg] = quote.level;
      in_slots++;
    endfunction

    static function automatic void take_out_quote(out_quote_t quote);
      out_level_t previous;
      out_level_t value;
      int         id;
      string      where;
      id    = int'(quote.strategy);
      where = $sformatf("implied-out quote strategy %0d.%0d side %0d", id >> 8, id & 255, quote.side);
      if (!id_exists(id))
        fail($sformatf("%s names a lane that does not exist", where));
      previous = quote.side ? last_out_offer[id] : last_out_bid[id];
      if (quote.generation == 2'd3)
        fail($sformatf("%s has generation 3", where));
      if (quote.level.qty == '0 && (quote.level.price != '0 || quote.generation != 2'd0))
        fail($sformatf("%s is empty with price %0d generation %0d", where,
                       $signed(quote.level.price), quote.generation));
      if (quote.level.qty != '0 && quote.generation == 2'd0)
        fail($sformatf("%s has a level and generation 0", where));
      if (!may_price[id] && is_empty(previous.level))
        fail($sformatf("%s for a strategy that cannot change", where));
      if (id == forbidden_id && quote.level.qty != '0)
        fail($sformatf("%s: the strategy is priced from its own order", where));
      if (untouched[id])
        fail($sformatf("%s %s gen %0d, though no input of the strategy changed", where,
                       level_text(quote.level), quote.generation));
      value.generation = quote.generation;
      value.level      = quote.level;
      if (id == watch_id && quote.side == watch_id_side)
        watch_id_log.push_back(value);
      if (quote.side)
        last_out_offer[id] = value;
      else
        last_out_bid[id] = value;
      quote_count[id][quote.side]++;
      out_slots++;
    endfunction

    static function automatic void take_leg_beat(logic [159:0] data);
      in_quote_t slot0;
      in_quote_t slot1;
      trace_beat("leg_out  ", data);
      case (data[159:156])
        PKT_IMPLIED_IN: begin
          slot0 = data[63:0];
          slot1 = data[127:64];
          if (data[155:128] != '0)
            fail("implied-in beat has bits set in [155:128]");
          if (!slot0.valid)
            fail("implied-in beat without slot 0");
          take_in_quote(slot0);
          if (slot1.valid)
            take_in_quote(slot1);
          if (first_quote_edge < 0)
            first_quote_edge = edge_now;
        end
        PKT_STATUS:
          take_status(data);
        default:
          fail($sformatf("leg_out beat of type %0h", data[159:156]));
      endcase
    endfunction

    static function automatic void take_strat_beat(logic [159:0] data);
      out_quote_t slot0;
      out_quote_t slot1;
      trace_beat("strat_out", data);
      if (data[159:156] != PKT_IMPLIED_OUT)
        fail($sformatf("strat_out beat of type %0h", data[159:156]));
      if (data[155:144] != '0)
        fail("implied-out beat has bits set in [155:144]");
      slot0 = data[71:0];
      slot1 = data[143:72];
      if (!slot0.valid)
        fail("implied-out beat without slot 0");
      take_out_quote(slot0);
      if (slot1.valid)
        take_out_quote(slot1);
      if (first_quote_edge < 0)
        first_quote_edge = edge_now;
    endfunction

    //--------------------------------------------------------------------------
    // Status responses
    //--------------------------------------------------------------------------

    static function automatic void check_counters_a(request_t request, logic [127:0] data);
      logic [31:0] value [4];
      for (int i = 0; i < 4; i++)
        value[i] = data[32*i +: 32];
      if (value[0] != 32'(request.leg_updates))
        fail($sformatf("counter of leg updates %0d, expected %0d", value[0], request.leg_updates));
      if (value[2] != 32'(request.config_writes))
        fail($sformatf("counter of configuration writes %0d, expected %0d", value[2], request.config_writes));
      if (request.settled) begin
        if (value[1] != 32'(request.strat_updates))
          fail($sformatf("counter of strategy updates %0d, expected %0d", value[1], request.strat_updates));
        if (value[3] != 32'(request.dropped_leg + request.dropped_strat))
          fail($sformatf("counter of dropped packets %0d, expected %0d", value[3],
                         request.dropped_leg + request.dropped_strat));
      end else begin
        if (value[1] > 32'(strat_updates) || value[1] < counters_a[1])
          fail($sformatf("counter of strategy updates %0d outside [%0d, %0d]", value[1], counters_a[1], strat_updates));
        if (value[3] < 32'(request.dropped_leg) || value[3] > 32'(request.dropped_leg + dropped_strat))
          fail($sformatf("counter of dropped packets %0d outside [%0d, %0d]", value[3],
                         request.dropped_leg, request.dropped_leg + dropped_strat));
      end
      counters_a = value;
      counters_a_log.push_back(data);
      counters_a_log_edge.push_back(request.accept_edge);
    endfunction

    static function automatic void check_counters_b(request_t request, logic [127:0] data);
      logic [31:0] value [4];
      for (int i = 0; i < 4; i++) begin
        value[i] = data[32*i +: 32];
        if (value[i] < counters_b[i])
          fail($sformatf("counter B%0d fell from %0d to %0d", i, counters_b[i], value[i]));
      end
      if (value[1] > value[0])
        fail($sformatf("changed evaluations %0d exceed evaluations %0d", value[1], value[0]));
      if (64'(value[3]) > 2 * 64'(value[1]))
        fail($sformatf("implied-out quotes %0d exceed twice the changed evaluations %0d", value[3], value[1]));
      if (64'(value[3]) > out_slots)
        fail($sformatf("counter of implied-out quotes %0d exceeds the %0d received", value[3], out_slots));
      if (request.settled) begin
        if (64'(value[3]) != out_slots)
          fail($sformatf("counter of implied-out quotes %0d, received %0d", value[3], out_slots));
        if (64'(value[2]) != in_slots)
          fail($sformatf("counter of implied-in best changes %0d, implied-in quotes received %0d", value[2], in_slots));
      end
      counters_b = value;
      counters_b_log.push_back(data);
    endfunction

    static function automatic void take_status(logic [159:0] data);
      request_t       request;
      logic [127:0]   payload;
      implied_level_t best;
      implied_level_t expected;
      string          where;

      if (requests.size() == 0)
        fail("status response without a request");
      request = requests.pop_front();
      payload = data[127:0];
      where   = $sformatf("status response item %0d address %0d tag %0d", request.item, request.address, request.tag);
      if (data[155:152] != request.item || data[150:140] != request.address || data[139:132] != request.tag)
        fail($sformatf("%s came back as item %0d address %0d tag %0d", where,
                       data[155:152], data[150:140], data[139:132]));
      if (edge_now - request.accept_edge > status_wait_max)
        status_wait_max = edge_now - request.accept_edge;
      last_response_edge = edge_now;

      case (request.item)
        STS_COUNTERS_A:
          check_counters_a(request, payload);
        STS_COUNTERS_B:
          check_counters_b(request, payload);
        STS_BEST_BID, STS_BEST_OFFER: begin
          best = payload[70:0];
          if (best.level.qty == '0 && best.level.price != '0)
            fail($sformatf("%s: empty best with price %0d", where, $signed(best.level.price)));
          if (tag_best_used[request.tag]) begin
            expected = tag_best[request.tag];
            if (best.level != expected.level ||
                (!is_empty(expected.level) && (best.source != expected.source || best.origin != expected.origin)))
              fail($sformatf("%s: best %0d x %0d source %0d origin %0d, model %0d x %0d source %0d origin %0d",
                             where, $signed(best.level.price), best.level.qty, best.source, best.origin,
                             $signed(expected.level.price), expected.level.qty, expected.source, expected.origin));
          end
        end
        STS_LEG_TABLE:
          if (payload[10:0] != request.leg_entry)
            fail($sformatf("%s: leg table %03h, written %03h", where, payload[10:0], request.leg_entry));
        default:
          if (payload != '0)
            fail($sformatf("%s: unknown item answered with data", where));
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // Waiting
    //--------------------------------------------------------------------------

    static function automatic string leg_presenting_drive_text();
      if (!leg_in_valid_drive)
        return "nothing";
      case (leg_in_data_drive[159:156])
        PKT_BOOK:   return "a leg update";
        PKT_CONFIG: return "a configuration write";
        PKT_STATUS: return "a status request";
        default:    return "a packet of another type";
      endcase
    endfunction

    static function automatic string stall_text(string what);
      string links;
      string edges;
      string strat_text;
      strat_text = "nothing";
      if (strat_in_valid_drive)
        strat_text = "an update";
      links = $sformatf("leg_in_ready %b with %s waiting, strat_in_ready %b with %s waiting",
                        leg_in_ready, leg_presenting_drive_text(), strat_in_ready, strat_text);
      edges = $sformatf("last leg_in transfer at %0d, last strat_in transfer at %0d, last output valid at %0d",
                        last_leg_accept_edge, last_strat_accept_edge, last_output_edge);
      return {what, ": ", links, ", ", edges};
    endfunction

    static function automatic bit links_empty();
      return leg_queue.size() == 0 && strat_queue.size() == 0 && !leg_presenting && !strat_presenting;
    endfunction

    // The limits count cycles without progress on the input links or in the
    // status responses
    static task automatic wait_links_empty(int limit = 20000);
      longint progress;
      longint since;
      since = edge_now;
      while (!links_empty()) begin
        progress = leg_accepts + strat_accepts;
        step();
        if (leg_accepts + strat_accepts != progress)
          since = edge_now;
        if (edge_now - since > limit)
          fail(stall_text("input packets not accepted in time"));
      end
    endtask

    static task automatic wait_responses(int limit = 20000);
      longint progress;
      longint since;
      since = edge_now;
      while (requests.size() > 0 || !links_empty()) begin
        progress = leg_accepts + strat_accepts + longint'(requests.size());
        step();
        if (leg_accepts + strat_accepts + longint'(requests.size()) != progress)
          since = edge_now;
        if (edge_now - since > limit)
          fail(stall_text("status responses missing"));
      end
    endtask

    static task automatic wait_outputs_quiet(int span, int limit = 50000);
      int waited;
      waited       = 0;
      quiet_cycles = 0;
      while (quiet_cycles < span) begin
        step();
        waited++;
        if (waited > limit)
          fail(stall_text("outputs never went quiet"));
      end
    endtask

    static function automatic void outputs_ready();
      leg_out_mode   = READY_ON;
      strat_out_mode = READY_ON;
    endfunction

    // A configuration write waits until the block is idle, so it serves as a barrier
    static task automatic quiesce();
      outputs_ready();
      wait_links_empty();
      send_config(CFG_LEG_TABLE, BARRIER_LEG, {53'd0, leg_table[BARRIER_LEG]});
      void'(send_status(STS_COUNTERS_B, 0, 1'b0));
      wait_responses();
      wait_outputs_quiet(48);
      void'(send_status(STS_COUNTERS_A, 0, 1'b1));
      void'(send_status(STS_COUNTERS_B, 0, 1'b1));
      wait_responses();
      mark_quiet();
    endtask

    //--------------------------------------------------------------------------
    // Checks against the model
    //--------------------------------------------------------------------------

    static function automatic string level_text(level_t level);
      if (is_empty(level))
        return "empty";
      return $sformatf("%0d x %0d", $signed(level.price), level.qty);
    endfunction

    static function automatic bit same_out(out_level_t seen, out_level_t model);
      if (is_empty(model.level))
        return is_empty(seen.level);
      return seen.level == model.level && seen.generation == model.generation;
    endfunction

    static function automatic void check_state(string label);
      int mismatches;
      mismatches = 0;
      settle();
      for (int id = 0; id < MODEL_IDS; id++) begin
        if (!id_exists(id))
          continue;
        if (!same_out(last_out_bid[id], out_bid[id])) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: strategy %0d.%0d bid quoted %s gen %0d, model %s gen %0d", label, id >> 8, id & 255,
                     level_text(last_out_bid[id].level), last_out_bid[id].generation,
                     level_text(out_bid[id].level), out_bid[id].generation);
        end
        if (!same_out(last_out_offer[id], out_offer[id])) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: strategy %0d.%0d offer quoted %s gen %0d, model %s gen %0d", label, id >> 8, id & 255,
                     level_text(last_out_offer[id].level), last_out_offer[id].generation,
                     level_text(out_offer[id].level), out_offer[id].generation);
        end
      end
      for (int x = 0; x < NUM_LEGS; x++) begin
        if (last_in_bid[x] != best_bid[x].level && !(is_empty(last_in_bid[x]) && is_empty(best_bid[x].level))) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: leg %0d implied bid quoted %s, model %s", label, x,
                     level_text(last_in_bid[x]), level_text(best_bid[x].level));
        end
        if (last_in_offer[x] != best_offer[x].level && !(is_empty(last_in_offer[x]) && is_empty(best_offer[x].level))) begin
          mismatches++;
          if (mismatches <= 4)
            $display("%s: leg %0d implied offer quoted %s, model %s", label, x,
                     level_text(last_in_offer[x]), level_text(best_offer[x].level));
        end
      end
      if (mismatches > 0)
        fail($sformatf("%s: %0d quoted sides differ from the model", label, mismatches));
    endfunction

    // Status reads of every implied-in best, compared with the model
    static task automatic read_bests();
      logic [7:0] tag;
      settle();
      for (int x = 0; x < NUM_LEGS; x++) begin
        tag                = send_status(STS_BEST_BID, x, 1'b1);
        tag_best[tag]      = best_bid[x];
        tag_best_used[tag] = 1'b1;
        tag                = send_status(STS_BEST_OFFER, x, 1'b1);
        tag_best[tag]      = best_offer[x];
        tag_best_used[tag] = 1'b1;
      end
      wait_responses();
    endtask

    static task automatic settle_and_check(string label);
      quiesce();
      check_state(label);
    endtask

    static task automatic check_bests(string label);
      outputs_ready();
      read_bests();
    endtask

    //--------------------------------------------------------------------------
    // Configuration
    //--------------------------------------------------------------------------

    static function automatic void define(int id, int leg_a, int leg_b, int ratio_a, int ratio_b,
                                   int cap, bit enable = 1'b1, int kind = 0, bit list = 1'b1);
      strat_def_t def;
      def            = '0;
      def.leg_a      = leg_a[5:0];
      def.leg_b      = leg_b[5:0];
      def.ratio_a_m1 = 2'(ratio_a - 1);
      def.ratio_b_m1 = 2'(ratio_b - 1);
      def.enable     = enable;
      def.kind       = kind[1:0];
      def.qty_cap    = cap[21:0];
      planned[id]    = def;
      listed[id]     = list;
      send_config(CFG_DEFINITION, id, def);
    endfunction

    // Lists of listed strategies per leg with the lanes interleaved, written to
    // words from base on and switched in by one leg-table write each
    static function automatic void write_lists(int base);
      int address;
      address = base;
      for (int x = 0; x < NUM_LEGS; x++)
        address = write_list(x, address);
      if (address > 1024)
        fail($sformatf("fan-out lists need %0d words", address));
      fanout_next = address;
    endfunction

    // One leg's list from address on, per_word entries to a word with the holes
    // first, switched in by one leg-table write; returns the next free word
    static function automatic int write_list(int leg, int address, int per_word = ENTRIES);
      int            members  [$];
      int            per_lane [MODEL_LANES][256];
      int            count    [MODEL_LANES];
      fanout_word_t  word;
      int            slot;
      int            start;

      for (int lane = 0; lane < MODEL_LANES; lane++)
        count[lane] = 0;
      for (int id = 0; id < MODEL_IDS; id++)
        if (listed[id] && (int'(planned[id].leg_a) == leg || int'(planned[id].leg_b) == leg)) begin
          per_lane[id >> 8][count[id >> 8]] = id;
          count[id >> 8]++;
        end
      for (int rank = 0; rank < 256; rank++)
        for (int lane = 0; lane < MODEL_LANES; lane++)
          if (rank < count[lane])
            members.push_back(per_lane[lane][rank]);

      if (members.size() == 0) begin
        if (leg_table_next[leg] != '0)
          write_leg_table(leg, 11'd0);
        return address;
      end

      start = address;
      word  = '0;
      slot  = ENTRIES - per_word;
      for (int m = 0; m < members.size(); m++) begin
        word.entry[slot].valid = 1'b1;
        word.entry[slot].lane  = 3'(members[m] >> 8);
        word.entry[slot].index = 8'(members[m] & 255);
        slot++;
        if (slot == ENTRIES || m == members.size() - 1) begin
          word.last = (m == members.size() - 1);
          send_config(CFG_FANOUT, address, word);
          address++;
          word = '0;
          slot = ENTRIES - per_word;
        end
      end
      write_leg_table(leg, {1'b1, 10'(start)});
      return address;
    endfunction

    static function automatic void write_leg_table(int leg, logic [10:0] entry);
      leg_table_next[leg] = entry;
      send_config(CFG_LEG_TABLE, leg, {53'd0, entry});
    endfunction

    // Every listed strategy is evaluated again by walks of its legs
    static function automatic void refresh_legs();
      for (int x = 0; x < NUM_LEGS; x++)
        if (leg_table_next[x][10])
          send_leg(x, leg_book_next[x]);
    endfunction

    //--------------------------------------------------------------------------
    // Reset
    //--------------------------------------------------------------------------

    static task automatic power_on_reset();
      reset_strict   = 1'b0;
      reset_active   = 1'b1;
      reset_low_edge = 1;
      on_reset();
      steps(8);
      reset_active = 1'b0;
      steps(CLEAR_CYCLES + 8);
      require(reset_high_edge >= 0, "reset was not released");
    endtask

    // Reset for a number of cycles, then wait for the clear to end
    static task automatic reset_block(int low_cycles, bit strict);
      reset_strict = strict;
      reset_active = 1'b1;
      steps(low_cycles);
      reset_active = 1'b0;
      step();
    endtask

    static task automatic wait_clear_done();
      while (edge_now <= reset_high_edge + CLEAR_CYCLES + 4)
        step();
    endtask

    //--------------------------------------------------------------------------
    // Latency of one update on an idle block
    //--------------------------------------------------------------------------

    static task automatic measure_latency(string label, bit leg_link, logic [159:0] packet);
      longint accept_edge;
      longint latency;
      int     waited;

      outputs_ready();
      first_quote_edge = -1;
      if (leg_link)
        leg_queue.push_back(packet);
      else
        strat_queue.push_back(packet);
      wait_links_empty();
      accept_edge = leg_link ? last_leg_accept_edge : last_strat_accept_edge;
      waited = 0;
      while (first_quote_edge < 0) begin
        step();
        waited++;
        if (waited > 400)
          fail($sformatf("%s: no quote after the update", label));
      end
      latency = first_quote_edge - accept_edge;
      latency_cases++;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: first quote %0d cycles after the update", label, latency));
    endtask

    //--------------------------------------------------------------------------
    // Test: workload
    //--------------------------------------------------------------------------

    // Workload mix
    //   672 strategies, 112 in each lane, so a leg is in about 21 of them
    //   on average, spread evenly over the lanes.
    //   Ratios 1:1 for 70 %, 2:1, 1:2 and 3:2 for the rest; quantity caps 20 to 60.
    //   Leg books hold 200 to 1000 lots a side, so the caps bind and a change of
    //   quantity alone moves no implied-out side. A third of the strategies have
    //   a real book of 5 to 15 lots, 2 to 4 ticks either side of the legs'
    //   spread value, so implied-in prices sit behind the real ones.
    //   Updates: 80 % leg, 20 % strategy. Of the leg updates 65 % change
    //   quantities only and 35 % move one side by one tick, which changes one
    //   side of each strategy on the leg. Strategy updates change quantities or
    //   move one side by 2 to 4 ticks, half each.
    //   Evaluations per accepted update: 0.8 x 21 + 0.2 from first walks, plus
    //   about 9 from the pending walks that implied-in changes start.

    static function automatic longint spread_value(int id);
      strat_def_t def;
      def = planned[id];
      return (longint'(def.ratio_a_m1) + 1) * fair[def.leg_a] - (longint'(def.ratio_b_m1) + 1) * fair[def.leg_b];
    endfunction

    static task automatic workload_config();
      int leg_a;
      int leg_b;
      int shape;
      int id;
      for (int x = 0; x < NUM_LEGS; x++)
        fair[x] = 20000 + 37 * x;
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int index = 0; index < WORK_PER_LANE; index++) begin
          id    = strategy_id(lane, index);
          leg_a = index % NUM_LEGS;
          leg_b = (leg_a + 1 + lane + MODEL_LANES * (index / NUM_LEGS)) % NUM_LEGS;
          shape = (index * 7 + lane) % 10;
          case (shape)
            7:       define(id, leg_a, leg_b, 2, 1, 20 + 10 * (index % 5));
            8:       define(id, leg_a, leg_b, 1, 2, 20 + 10 * (index % 5));
            9:       define(id, leg_a, leg_b, 3, 2, 20 + 10 * (index % 5));
            default: define(id, leg_a, leg_b, 1, 1, 20 + 10 * (index % 5));
          endcase
          has_book[id] = ((index + lane) % 3 == 0);
        end
      write_lists(0);
    endtask

    static function automatic book_t workload_leg_book(int leg);
      return make_book(fair[leg] - 1, random_range(200, 1000), fair[leg] + 1, random_range(200, 1000));
    endfunction

    static function automatic book_t workload_strat_book(int id);
      longint value;
      value = spread_value(id);
      return make_book(value - random_range(2, 4), random_range(5, 15), value + random_range(2, 4), random_range(5, 15));
    endfunction

    static function automatic void workload_update();
      int    leg;
      int    id;
      book_t book;
      if (chance(80)) begin
        leg  = random_range(0, NUM_LEGS - 1);
        book = leg_book[leg];
        if (chance(65)) begin
          book.bid.qty   = 22'(random_range(200, 1000));
          book.offer.qty = 22'(random_range(200, 1000));
        end else if (chance(50))
          book.bid.price = (book.bid.price == 32'(fair[leg] - 1)) ? 32'(fair[leg] - 2) : 32'(fair[leg] - 1);
        else
          book.offer.price = (book.offer.price == 32'(fair[leg] + 1)) ? 32'(fair[leg] + 2) : 32'(fair[leg] + 1);
        send_leg(leg, book);
      end else begin
        do
          id = strategy_id(random_range(0, MODEL_LANES - 1), random_range(0, WORK_PER_LANE - 1));
        while (!has_book[id]);
        book = strat_book_next[id];
        if (chance(50)) begin
          book.bid.qty   = 22'(random_range(5, 15));
          book.offer.qty = 22'(random_range(5, 15));
        end else if (chance(50))
          book.bid.price = 32'(spread_value(id) - random_range(2, 4));
        else
          book.offer.price = 32'(spread_value(id) + random_range(2, 4));
        send_strat(id, book);
      end
    endfunction

    static task automatic test_workload();
      logic [31:0] a_before [4];
      logic [31:0] b_before [4];
      logic [31:0] a_after  [4];
      logic [31:0] b_after  [4];
      longint      edge_before;
      longint      edge_after;
      int          first_a;
      int          first_b;
      longint      updates;
      longint      evaluations;
      real         interval;
      real         fanout_mean;

      workload_config();
      wait_links_empty();

      // Opening books
      for (int x = 0; x < NUM_LEGS; x++)
        send_leg(x, workload_leg_book(x));
      for (int id = 0; id < MODEL_IDS; id++)
        if (id_exists(id) && has_book[id])
          send_strat(id, workload_strat_book(id));
      settle_and_check("workload opening");

      // Warm-up, then a window between two counter reads, with load on both sides
      pace_enable  = 1'b1;
      pace_legs    = 4;
      pace_count   = 0;
      strat_credit = 0;
      repeat (200)
        workload_update();
      first_a = counters_a_log.size();
      first_b = counters_b_log.size();
      void'(send_status(STS_COUNTERS_A, 0, 1'b0));
      void'(send_status(STS_COUNTERS_B, 0, 1'b0));
      repeat (800)
        workload_update();
      void'(send_status(STS_COUNTERS_A, 0, 1'b0));
      void'(send_status(STS_COUNTERS_B, 0, 1'b0));
      repeat (100)
        workload_update();
      while (counters_b_log.size() < first_b + 2)
        step();
      for (int i = 0; i < 4; i++) begin
        a_before[i] = counters_a_log[first_a][32*i +: 32];
        b_before[i] = counters_b_log[first_b][32*i +: 32];
        a_after[i]  = counters_a_log[first_a + 1][32*i +: 32];
        b_after[i]  = counters_b_log[first_b + 1][32*i +: 32];
      end
      edge_before = counters_a_log_edge[first_a];
      edge_after  = counters_a_log_edge[first_a + 1];

      updates     = longint'(a_after[0] - a_before[0]) + longint'(a_after[1] - a_before[1]);
      evaluations = longint'(b_after[0] - b_before[0]);
      require(updates >= 300, $sformatf("measurement window holds only %0d updates", updates));
      interval    = real'(edge_after - edge_before) / real'(updates);
      fanout_mean = real'(evaluations) / real'(updates);
      $display("workload window: %0d updates (%0d leg, %0d strategy) in %0d cycles", updates,
               a_after[0] - a_before[0], a_after[1] - a_before[1], edge_after - edge_before);
      $display("FIGURE update_interval_cycles %0.2f", interval);
      $display("FIGURE fanout_per_update %0.2f", fanout_mean);
      $display("FIGURE changed_share %0.2f", real'(b_after[1] - b_before[1]) / real'(evaluations));
      $display("FIGURE implied_in_changes_per_update %0.2f", real'(b_after[2] - b_before[2]) / real'(updates));

      pace_enable = 1'b0;
      settle_and_check("workload end");
      check_bests("workload end");
      require(interval <= 8.0, $sformatf("update interval %0.2f cycles above 8.0", interval));
      require(fanout_mean >= 24.0, $sformatf("fan-out %0.2f below 24.0", fanout_mean));
    endtask

    //--------------------------------------------------------------------------
    // Tests: idle latency
    //--------------------------------------------------------------------------

    static function automatic book_t quoted_book(longint fair_price, longint depth);
      return make_book(fair_price - depth, 100, fair_price + depth, 100);
    endfunction

    // Lane l holds (l,0) = l - (10+l) and (l,1) = (20+l) - l, so leg l is walked in one
    // lane alone; leg 40 has one strategy in every lane; leg 50 has thirty
    static task automatic test_latency_leg();
      book_t book;
      int    legs [8] = '{0, 1, 2, 3, 4, 5, 40, 50};
      int    leg;

      for (int lane = 0; lane < MODEL_LANES; lane++) begin
        define(strategy_id(lane, 0), lane, 10 + lane, 1, 1, 1000);
        define(strategy_id(lane, 1), 20 + lane, lane, 1 + lane % 4, 1 + (lane + 1) % 4, 1000);
        define(strategy_id(lane, 2), 40, 41 + lane, 1 + lane % 4, 1 + (lane + 2) % 4, 1000);
        for (int k = 0; k < 5; k++)
          define(strategy_id(lane, 3 + k), 51 + k, 50, 1 + k % 3, 1, 1000);
      end
      write_lists(0);
      set_fair(1000, 10);
      for (int x = 0; x < 56; x++)
        send_leg(x, quoted_book(fair[x], 1));
      settle_and_check("latency_leg opening");

      for (int round = 0; round < 6; round++)
        for (int i = 0; i < 8; i++) begin
          leg  = legs[i];
          book = leg_book_next[leg];
          if (round % 2 == 0)
            book.bid.price = book.bid.price + ((round % 4 == 0) ? 32'sd1 : -32'sd1);
          else
            book.offer.price = book.offer.price + ((round % 4 == 1) ? 32'sd1 : -32'sd1);
          if (round == 4)
            book.bid.qty = 22'd0;
          leg_book_next[leg] = book;
          measure_latency($sformatf("leg %0d round %0d", leg, round), 1'b1, leg_packet(leg, book));
          quiesce();
        end
      settle_and_check("latency_leg end");
      $display("latency_leg: %0d cases", latency_cases);
      $display("FIGURE idle_latency_cycles %0d", latency_worst);
    endtask

    // Lane l holds (l,0) = 2l - (2l+1) and (l,1) = (20+2l) - (21+2l) with unequal ratios,
    // each the only strategy of its legs
    static task automatic test_latency_strat();
      book_t book;
      int    id;

      for (int lane = 0; lane < MODEL_LANES; lane++) begin
        define(strategy_id(lane, 0), 2 * lane, 2 * lane + 1, 1, 1, 1000);
        define(strategy_id(lane, 1), 20 + 2 * lane, 21 + 2 * lane, 1 + (lane + 2) % 4, 1 + lane % 4, 1000);
      end
      write_lists(0);
      set_fair(1000, 10);
      for (int x = 0; x < 32; x++)
        send_leg(x, quoted_book(fair[x], 1));
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int k = 0; k < 2; k++) begin
          id = strategy_id(lane, k);
          send_strat(id, make_book(spread_value(id) - 3, 20, spread_value(id) + 3, 20));
        end
      settle_and_check("latency_strat opening");

      for (int round = 0; round < 4; round++)
        for (int lane = 0; lane < MODEL_LANES; lane++)
          for (int k = 0; k < 2; k++) begin
            id   = strategy_id(lane, k);
            book = strat_book_next[id];
            case (round)
              0: book.bid.price   = book.bid.price + 32'sd12;
              1: book.offer.price = book.offer.price - 32'sd12;
              2: book.bid.qty     = 22'd7;
              default: book.offer.qty = 22'd0;
            endcase
            strat_book_next[id] = book;
            measure_latency($sformatf("strategy %0d.%0d round %0d", lane, k, round), 1'b0, strat_packet(id, book));
            quiesce();
          end
      settle_and_check("latency_strat end");
      $display("latency_strat: %0d cases", latency_cases);
      $display("FIGURE idle_latency_cycles %0d", latency_worst);
    endtask

    // fair prices of the directed runs
    static function automatic void set_fair(longint base, longint pitch);
      for (int x = 0; x < NUM_LEGS; x++)
        fair[x] = base + pitch * x;
    endfunction

    //--------------------------------------------------------------------------
    // Test: second generation
    //--------------------------------------------------------------------------

    static task automatic dr1_case(string label, int order);
      int s1;
      int s2;
      s1 = strategy_id(0, 0);
      s2 = strategy_id(3, 0);

      // Empty books first
      forbidden_id = -1;
      send_leg(0, '0);
      send_strat(s1, '0);
      settle_and_check({label, " cleared"});

      forbidden_id = s1;
      case (order)
        0: begin
          send_leg(0, make_book(100, 10, 101, 10));
          wait_links_empty();
          steps(30);
          send_strat(s1, make_book(5, 10, 7, 10));
        end
        1: begin
          send_strat(s1, make_book(5, 10, 7, 10));
          wait_links_empty();
          steps(30);
          send_leg(0, make_book(100, 10, 101, 10));
        end
        default: begin
          send_strat(s1, make_book(5, 10, 7, 10));
          send_leg(0, make_book(100, 10, 101, 10));
        end
      endcase
      settle_and_check(label);

      // B implied 93/96 from S1; S1 stays empty; S2 = C - B is second generation
      require(last_in_bid[1] == make_level_of(93, 10) && last_in_offer[1] == make_level_of(96, 10),
              $sformatf("%s: leg B implied %s / %s, expected 93 x 10 / 96 x 10", label,
                        level_text(last_in_bid[1]), level_text(last_in_offer[1])));
      require(is_empty(last_out_bid[s1].level) && is_empty(last_out_offer[s1].level),
              $sformatf("%s: S1 has an implied-out side", label));
      require(last_out_bid[s2].level == make_level_of(-46, 10) && last_out_bid[s2].generation == 2 &&
              last_out_offer[s2].level == make_level_of(-41, 10) && last_out_offer[s2].generation == 2,
              $sformatf("%s: S2 quoted %s / %s, expected -46 x 10 / -41 x 10 generation 2", label,
                        level_text(last_out_bid[s2].level), level_text(last_out_offer[s2].level)));
      check_bests(label);
    endtask

    static task automatic dr2_expect(string label, longint price, int generation);
      int s;
      s = strategy_id(1, 3);
      settle_and_check(label);
      require(last_out_bid[s].level == make_level_of(price, 10) && last_out_bid[s].generation == generation,
              $sformatf("%s: S bid %s generation %0d, expected %0d x 10 generation %0d", label,
                        level_text(last_out_bid[s].level), last_out_bid[s].generation, price, generation));
    endtask

    static task automatic test_generations();
      int s;
      int t;
      int loop_ids [6];
      int id;
      book_t book;

      // DR-1: S1 = A - B (legs 0, 1) and S2 = C - B (legs 2, 1)
      define(strategy_id(0, 0), 0, 1, 1, 1, 1000);
      define(strategy_id(3, 0), 2, 1, 1, 1, 1000);

      // DR-2: S = A - B (legs 3, 4) and T = B - C (legs 4, 5)
      s = strategy_id(1, 3);
      t = strategy_id(4, 7);
      define(s, 3, 4, 1, 1, 1000);
      define(t, 4, 5, 1, 1, 1000);

      // A loop of three legs and its mirror, where any third generation would show
      for (int k = 0; k < 6; k++) begin
        loop_ids[k] = strategy_id(k, 40 + k);
        define(loop_ids[k], 10 + (k % 3), 10 + ((k + 1) % 3), 1 + k % 2, 1 + (k / 2) % 2, 500);
      end
      write_lists(0);

      send_leg(2, make_book(50, 20, 52, 20));
      settle_and_check("generations opening");
      dr1_case("DR-1 leg first", 0);
      dr1_case("DR-1 strategy first", 1);
      dr1_case("DR-1 same cycle", 2);
      forbidden_id = -1;

      // DR-2 first order: the second-generation price stays behind the real one
      send_leg(3, make_book(100, 10, 0, 0));
      send_leg(4, make_book(0, 0, 97, 10));
      send_leg(5, make_book(0, 0, 90, 10));
      dr2_expect("DR-2 real only", 3, 1);
      send_strat(t, make_book(0, 0, 9, 10));
      dr2_expect("DR-2 implied 99", 3, 1);
      send_strat(t, make_book(0, 0, 8, 10));
      dr2_expect("DR-2 implied 98", 3, 1);

      // Reverse order: a better second-generation price is not lost to a later real one
      send_strat(t, make_book(0, 0, 4, 10));
      dr2_expect("DR-2 implied 94", 6, 2);
      send_leg(4, make_book(0, 0, 96, 10));
      dr2_expect("DR-2 real 96 behind implied", 6, 2);
      send_leg(4, make_book(0, 0, 93, 10));
      dr2_expect("DR-2 real 93 ahead", 7, 1);
      send_leg(4, make_book(0, 0, 94, 10));
      dr2_expect("DR-2 equal price, lower generation", 6, 1);

      // Loop: random books on legs 10-12 and the six strategies
      for (int round = 0; round < 12; round++) begin
        for (int k = 0; k < 8; k++) begin
          if (chance(50))
            send_leg(10 + random_range(0, 2), make_book(random_range(90, 110), random_range(1, 40),
                                                       random_range(111, 130), random_range(1, 40)));
          else begin
            id = loop_ids[random_range(0, 5)];
            book = make_book(random_range(-30, 30), random_range(1, 40), random_range(31, 90), random_range(1, 40));
            if (chance(20))
              book.bid.qty = '0;
            send_strat(id, book);
          end
        end
        settle_and_check($sformatf("generation loop round %0d", round));
      end
      check_bests("generations end");
    endtask

    //--------------------------------------------------------------------------
    // Test: rescans
    //--------------------------------------------------------------------------

    // Leg X = 20 has S1 = X - 21 (lane 2), S2 = X - 22 (lane 0), S3 = X - 23 (lane 5)
    // and 90 more strategies without books, so a rescan of X is long
    static task automatic rescan_step(string label, int id, book_t book, int later_id, book_t later_book, int delay);
      longint accept_edge;
      longint latency;
      int     waited;
      outputs_ready();
      first_quote_edge = -1;
      send_strat(id, book);
      wait_links_empty();
      accept_edge = last_strat_accept_edge;
      if (later_id >= 0) begin
        steps(delay);
        send_strat(later_id, later_book);
      end
      waited = 0;
      while (first_quote_edge < 0) begin
        step();
        waited++;
        if (waited > 400)
          fail($sformatf("%s: no quote after the update", label));
      end
      latency = first_quote_edge - accept_edge;
      if (latency > latency_worst)
        latency_worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("%s: first quote %0d cycles after the update", label, latency));
      settle_and_check(label);
    endtask

    static task automatic test_rescan();
      int challengers [2];
      int delays      [5] = '{1, 2, 3, 4, 6};
      int s1;
      int s2;
      int s3;
      int filler;

      s1 = strategy_id(2, 0);
      s2 = strategy_id(0, 1);
      s3 = strategy_id(5, 2);
      define(s1, 20, 21, 1, 1, 1000);
      define(s2, 20, 22, 1, 1, 1000);
      define(s3, 20, 23, 1, 1, 1000);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int k = 0; k < 15; k++)
          define(strategy_id(lane, 10 + k), (k % 2 == 0) ? 20 : 30 + k, (k % 2 == 0) ? 30 + k : 20, 1, 1, 1000);
      write_lists(0);
      for (int x = 21; x < 24; x++)
        send_leg(x, make_book(50, 100, 60, 100));
      for (int x = 30; x < 45; x++)
        send_leg(x, make_book(10, 100, 12, 100));
      send_strat(s1, make_book(50, 50, 70, 50));
      send_strat(s2, make_book(40, 20, 75, 20));
      settle_and_check("rescan opening");
      require(last_in_bid[20] == make_level_of(100, 50), "X implied bid is not 100 x 50 from S1");

      // Partial fill, full fill
      rescan_step("DR-3 partial fill", s1, make_book(50, 10, 70, 50), -1, '0, 0);
      require(last_in_bid[20] == make_level_of(100, 10), "partial fill: X implied bid is not 100 x 10");
      rescan_step("DR-3 full fill", s1, make_book(0, 0, 70, 50), -1, '0, 0);
      require(last_in_bid[20] == make_level_of(90, 20), "full fill: X implied bid is not S2's 90 x 20");
      rescan_step("DR-3 restore", s1, make_book(50, 50, 70, 50), -1, '0, 0);

      // Worsening source, better candidate from S3 during the rescan
      for (int delay = 0; delay <= 24; delay += 3) begin
        rescan_step($sformatf("DR-3 worse source, better candidate %0d cycles later", delay),
                    s1, make_book(35, 50, 70, 50), s3, make_book(47, 30, 0, 0), delay);
        require(last_in_bid[20] == make_level_of(97, 30), "X implied bid is not S3's 97 x 30");
        rescan_step("DR-3 clear S3", s3, '0, -1, '0, 0);
        rescan_step("DR-3 restore S1", s1, make_book(50, 50, 70, 50), -1, '0, 0);
      end

      // Offer side: worsening source and a better offer arriving
      for (int delay = 1; delay <= 13; delay += 4) begin
        rescan_step($sformatf("DR-3 offer side, %0d cycles", delay),
                    s1, make_book(50, 50, 80, 50), s3, make_book(0, 0, 62, 25), delay);
        rescan_step("DR-3 offer clear S3", s3, '0, -1, '0, 0);
        rescan_step("DR-3 offer restore", s1, make_book(50, 50, 70, 50), -1, '0, 0);
      end
      check_bests("rescan end");
      $display("rescan: worst first quote %0d cycles", latency_worst);

      challengers[0] = strategy_id(4, 1);
      challengers[1] = strategy_id(5, 2);
      foreach (challengers[c])
        foreach (delays[d])
          run_sequence($sformatf("challenger %0d.%0d withdrawn %0d cycles after its bid",
                                 challengers[c] >> 8, challengers[c] & 255, delays[d]),
                       SEQ_WITHDRAWN_CHALLENGER, challengers[c], delays[d]);
      run_sequence("withdrawal behind a burst of candidates", SEQ_WITHDRAWN_IN_BURST);
    endtask

    //--------------------------------------------------------------------------
    // Test: hazards
    //--------------------------------------------------------------------------

    static task automatic test_hazards();
      int    lane_pairs [8][2] = '{'{0, 5}, '{1, 1}, '{2, 3}, '{3, 4}, '{4, 5}, '{5, 5}, '{5, 0}, '{4, 2}};
      book_t book;
      int    target;
      int    sources [MODEL_LANES];

      // Leg 0 in twelve strategies over all lanes; (3,0) has a real book
      for (int lane = 0; lane < MODEL_LANES; lane++) begin
        define(strategy_id(lane, 0), 0, 1 + lane, 1, 1, 1000);
        define(strategy_id(lane, 1), 7 + lane, 0, 1 + lane % 2, 1, 1000);
      end

      // DR-7: leg 30 in one strategy per lane, all against leg 31
      for (int lane = 0; lane < MODEL_LANES; lane++) begin
        sources[lane] = strategy_id(lane, 20);
        define(sources[lane], 30, 31, 1, 1, 1000);
      end
      write_lists(0);
      for (int x = 0; x < 13; x++)
        send_leg(x, make_book(100 + x, 100, 104 + x, 100));
      send_leg(31, make_book(50, 100, 60, 100));
      target = strategy_id(3, 0);
      send_strat(target, make_book(-5, 30, 2, 30));
      settle_and_check("hazards opening");

      // DR-4 on a leg: withdraw and restore one cycle apart
      for (int round = 0; round < 4; round++) begin
        book = leg_book_next[0];
        send_leg(0, make_book(0, 0, book.offer.price, book.offer.qty));
        send_leg(0, make_book(100 + round % 2, 100, book.offer.price, book.offer.qty));
        settle_and_check($sformatf("DR-4 leg withdraw and restore %0d", round));
        send_leg(0, make_book(101, 100, 104, 50));
        send_leg(0, make_book(102, 90, 0, 0));
        send_leg(0, make_book(99, 80, 105, 70));
        settle_and_check($sformatf("DR-4 leg three in a row %0d", round));
      end

      // DR-4 on a strategy, and a leg update meeting a strategy update
      for (int round = 0; round < 4; round++) begin
        send_strat(target, '0);
        send_strat(target, make_book(-5 + round, 30, 2 + round, 30));
        settle_and_check($sformatf("DR-4 strategy withdraw and restore %0d", round));
        send_strat(target, make_book(-4, 10, 3, 10));
        send_strat(target, make_book(-3, 20, 0, 0));
        send_strat(target, make_book(-6, 25, 1, 25));
        settle_and_check($sformatf("DR-4 strategy three in a row %0d", round));
        send_leg(0, make_book(100 + round, 100, 104, 100));
        send_strat(target, make_book(-5, 30 + round, 2, 30));
        settle_and_check($sformatf("leg and strategy update together %0d", round));
      end
      $display("hazards: closest leg_in acceptances %0d cycle(s) apart", leg_accept_gap_min);

      // DR-7: six lanes send candidates for leg 30 in one cycle when leg 31 moves
      for (int lane = 0; lane < MODEL_LANES; lane++)
        send_strat(sources[lane], make_book(40, 10, 45, 10));
      settle_and_check("DR-7 equal books");
      send_leg(31, make_book(51, 100, 59, 100));
      settle_and_check("DR-7 all equal, lowest id");
      check_bests("DR-7 all equal, lowest id");

      for (int lane = 0; lane < MODEL_LANES; lane++)
        send_strat(sources[lane], make_book(40, 10 + lane, 45, 20 - lane));
      send_leg(31, make_book(52, 100, 58, 100));
      settle_and_check("DR-7 equal price, largest quantity");
      check_bests("DR-7 equal price, largest quantity");

      for (int lane = 0; lane < MODEL_LANES; lane++)
        send_strat(sources[lane], make_book((lane == 3) ? 45 : 40 - lane, 10, (lane == 2) ? 41 : 45 + lane, 10));
      send_leg(31, make_book(50, 100, 60, 100));
      settle_and_check("DR-7 one lane ahead");
      check_bests("DR-7 one lane ahead");

      for (int round = 0; round < 6; round++) begin
        send_leg(31, make_book(45 + random_range(0, 10), random_range(5, 100), 60 + random_range(0, 10), random_range(5, 100)));
        if (round % 2 == 1)
          send_strat(sources[random_range(0, 5)], make_book(random_range(35, 45), random_range(1, 20),
                                                         random_range(45, 55), random_range(1, 20)));
        settle_and_check($sformatf("DR-7 leg 31 moves %0d", round));
      end
      check_bests("hazards end");

      foreach (lane_pairs[p])
        run_sequence($sformatf("equal implied-in bids from lanes %0d and %0d", lane_pairs[p][0], lane_pairs[p][1]),
                     SEQ_EQUAL_CANDIDATES, lane_pairs[p][0], lane_pairs[p][1]);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        run_sequence($sformatf("equal implied-in levels from a lower and a higher source in lane %0d", lane),
                     SEQ_LOWER_SOURCE, lane);
    endtask

    //--------------------------------------------------------------------------
    // Test: capacity
    //--------------------------------------------------------------------------

    // All 1,536 strategies; leg 5 is in 200 strategies, all in lane 3
    static task automatic test_capacity();
      int    id;
      int    leg_a;
      int    leg_b;
      logic [31:0] evaluations;

      set_fair(5000, 25);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int index = 0; index < 256; index++) begin
          id = strategy_id(lane, index);
          if (lane == 3 && index < 200) begin
            leg_a = 5;
            leg_b = 6 + index % 58;
          end else begin
            leg_a = random_range(0, 62);
            leg_a = (leg_a >= 5) ? leg_a + 1 : leg_a;
            do begin
              leg_b = random_range(0, 62);
              leg_b = (leg_b >= 5) ? leg_b + 1 : leg_b;
            end while (leg_b == leg_a);
          end
          define(id, leg_a, leg_b, random_range(1, 4), random_range(1, 4), random_range(10, 100),
                 1'b1, random_range(0, 3));
          has_book[id] = !(lane == 3 && index < 200) && chance(25);
        end
      write_lists(0);
      $display("capacity: 1536 strategies in %0d fan-out words", fanout_next);
      for (int x = 0; x < NUM_LEGS; x++)
        if (x != 5)
          send_leg(x, quoted_book(fair[x], random_range(1, 3)));
      for (int i = 0; i < MODEL_IDS; i++)
        if (id_exists(i) && has_book[i])
          send_strat(i, make_book(spread_value(i) - random_range(2, 6), random_range(5, 50),
                                  spread_value(i) + random_range(2, 6), random_range(5, 50)));
      settle_and_check("capacity opening");

      // DR-8: the one-lane list is walked whole
      evaluations = counters_b[0];
      send_leg(5, quoted_book(fair[5], 1));
      settle_and_check("DR-8 walk of a one-lane list");
      require(counters_b[0] - evaluations == 200,
              $sformatf("walk of leg 5 evaluated %0d strategies, its list holds 200", counters_b[0] - evaluations));
      evaluations = counters_b[0];
      send_leg(5, quoted_book(fair[5], 2));
      settle_and_check("DR-8 second walk");
      require(counters_b[0] - evaluations == 200,
              $sformatf("walk of leg 5 evaluated %0d strategies, its list holds 200", counters_b[0] - evaluations));

      for (int round = 0; round < 3; round++) begin
        repeat (100) begin
          if (chance(60)) begin
            leg_a = random_range(0, 63);
            send_leg(leg_a, quoted_book(fair[leg_a] + random_range(-2, 2), random_range(1, 3)));
          end else begin
            do
              id = strategy_id(random_range(0, 5), random_range(0, 255));
            while (!has_book[id]);
            send_strat(id, make_book(spread_value(id) - random_range(1, 6), random_range(5, 50),
                                     spread_value(id) + random_range(1, 6), random_range(5, 50)));
          end
        end
        settle_and_check($sformatf("capacity round %0d", round));
      end
      check_bests("capacity end");
    endtask

    //--------------------------------------------------------------------------
    // Test: lane rate
    //--------------------------------------------------------------------------

    // Cycles from the edge that takes a leg update to the edge that takes a
    // counter response. The request waits behind a fan-out write, which is
    // applied only after the block has been idle for five cycles.
    static task automatic time_walk(int leg, output longint cycles, output longint evaluations);
      longint      accepts;
      longint      start;
      logic [31:0] counted;

      quiesce();
      counted = counters_b[0];
      accepts = leg_accepts;
      send_leg(leg, make_book(10, 10, 0, 0));
      send_config(CFG_FANOUT, SPARE_WORD, '0);
      void'(send_status(STS_COUNTERS_B, 0, 1'b0));
      wait_leg_accepts(accepts + 1, 2000);
      start = last_leg_accept_edge;
      wait_responses();
      cycles      = last_response_edge - start;
      evaluations = longint'(counters_b[0] - counted);
    endtask

    // Each strategy is on legs 5 and 6 + index mod 50 and all books stay
    // empty, so a walk makes no candidate, quote or write-back and lasts as
    // long as its lanes take to issue it. The one-entry list of leg 6 gives
    // the fixed part of the time, and a list of n strategies in each lane
    // must take n - 1 cycles more. The six-lane list holds 16 strategies per
    // lane by default, because each definition write waits for an idle block
    // and 1,536 of them take about 26,000 cycles (+rate_per_lane=256 lists
    // all 1,536).
    static task automatic test_lane_rate();
      int     sizes [5];
      int     lanes [5] = '{1, 1, 1, 1, MODEL_LANES};
      int     per_lane;
      int     address;
      int     count;
      longint base_cycles;
      longint cycles;
      longint evaluations;
      longint expected;
      string  faults;

      per_lane = 16;
      void'($value$plusargs("rate_per_lane=%d", per_lane));
      require(per_lane >= 1 && per_lane <= 256, $sformatf("rate_per_lane %0d outside 1 to 256", per_lane));
      sizes = '{2, 5, 9, 256, per_lane};

      // Definitions
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int index = 0; index < ((lane == RATE_LANE) ? 256 : per_lane); index++) begin
          define(strategy_id(lane, index), 5, 6 + index % 50, 1, 1, int'(QTY_MAX));
          untouched[strategy_id(lane, index)] = 1'b1;
        end

      // Fixed part
      for (int id = 0; id < MODEL_IDS; id++)
        listed[id] = (id == strategy_id(RATE_LANE, 0));
      address = write_list(6, 0);
      time_walk(6, base_cycles, evaluations);
      $display("lane_rate: one strategy, %0d cycles from leg update to response, %0d evaluation(s)",
               base_cycles, evaluations);
      require(evaluations == 1, $sformatf("walk of one strategy counted %0d evaluations", evaluations));

      // Lists of leg 5
      faults = "";
      foreach (sizes[c]) begin
        for (int id = 0; id < MODEL_IDS; id++)
          listed[id] = id_exists(id) && (id & 255) < sizes[c] && (lanes[c] > 1 || (id >> 8) == RATE_LANE);
        count    = list_length(5);
        address  = write_list(5, address);
        expected = sizes[c] - 1;
        time_walk(5, cycles, evaluations);
        $display("lane_rate: %0d strategies in %0d lane(s), %0d cycles over one strategy, expected %0d, %0d evaluations",
                 count, lanes[c], cycles - base_cycles, expected, evaluations);
        if (cycles - base_cycles != expected)
          faults = {faults, (faults == "") ? "" : "; ",
                    $sformatf("%0d strategies in %0d lane(s) took %0d cycles, expected %0d",
                              count, lanes[c], cycles - base_cycles, expected)};
        if (evaluations != count)
          faults = {faults, (faults == "") ? "" : "; ",
                    $sformatf("%0d strategies counted %0d evaluations", count, evaluations)};
      end

      settle_and_check("lane_rate end");
      require(counters_b[1] == 0 && in_slots == 0 && out_slots == 0,
              $sformatf("%0d changed evaluations, %0d implied-in and %0d implied-out quotes on empty books",
                        counters_b[1], in_slots, out_slots));
      if (faults != "")
        fail({"lane rate, walk times: ", faults});
    endtask

    //--------------------------------------------------------------------------
    // Shared small configuration for traffic runs
    //--------------------------------------------------------------------------

    // Sixteen strategies per lane on legs 0-15, a third with real books
    static task automatic small_config(int per_lane);
      int id;
      int leg_a;
      int leg_b;
      set_fair(3000, 40);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int index = 0; index < per_lane; index++) begin
          id    = strategy_id(lane, index);
          leg_a = (index + 3 * lane) % 16;
          leg_b = (leg_a + 1 + (index + lane) % 15) % 16;
          define(id, leg_a, leg_b, 1 + (index % 7 == 3), 1 + (index % 5 == 4), 30 + index % 40);
          has_book[id] = ((index + lane) % 3 == 0);
        end
      write_lists(0);
    endtask

    static function automatic void small_opening();
      for (int x = 0; x < 16; x++)
        send_leg(x, quoted_book(fair[x], 1));
      for (int id = 0; id < MODEL_IDS; id++)
        if (id_exists(id) && has_book[id] && listed[id])
          send_strat(id, make_book(spread_value(id) - 3, 10, spread_value(id) + 3, 10));
    endfunction

    static function automatic void small_update();
      int    leg;
      int    id;
      book_t book;
      if (chance(60)) begin
        leg  = random_range(0, 15);
        book = leg_book_next[leg];
        case (random_range(0, 3))
          0: book.bid.price   = 32'(fair[leg] - random_range(1, 3));
          1: book.offer.price = 32'(fair[leg] + random_range(1, 3));
          2: book.bid.qty     = 22'(random_range(0, 60));
          default: book.offer.qty = 22'(random_range(0, 60));
        endcase
        send_leg(leg, book);
      end else begin
        do
          id = strategy_id(random_range(0, MODEL_LANES - 1), random_range(0, 15));
        while (!has_book[id] || !listed[id]);
        book = strat_book_next[id];
        case (random_range(0, 3))
          0: book.bid.price   = 32'(spread_value(id) - random_range(1, 5));
          1: book.offer.price = 32'(spread_value(id) + random_range(1, 5));
          2: book.bid.qty     = 22'(random_range(0, 20));
          default: book.offer.qty = 22'(random_range(0, 20));
        endcase
        send_strat(id, book);
      end
    endfunction

    //--------------------------------------------------------------------------
    // Test: back-pressure
    //--------------------------------------------------------------------------

    static task automatic hold_output(string label, bit on_leg, int cycles);
      longint slots_before;
      outputs_ready();
      if (on_leg)
        leg_out_mode = READY_OFF;
      else
        strat_out_mode = READY_OFF;
      repeat (400)
        small_update();
      slots_before = on_leg ? in_slots : out_slots;
      steps(cycles);
      require((on_leg ? leg_out_valid : strat_out_valid) === 1'b1,
              $sformatf("%s: nothing waiting at the held output", label));
      $display("%s: %0d of 400 updates accepted while held", label, 400 - leg_queue.size() - strat_queue.size());
      outputs_ready();
      settle_and_check(label);
      check_bests(label);
    endtask

    static task automatic test_backpressure();
      small_config(16);
      small_opening();
      settle_and_check("backpressure opening");
      hold_output("leg_out held", 1'b1, 4000);
      hold_output("strat_out held", 1'b0, 4000);

      // Both outputs random, inputs with gaps
      leg_gap_max       = 2;
      strat_gap_max     = 3;
      leg_out_mode      = READY_RANDOM;
      strat_out_mode    = READY_RANDOM;
      leg_out_percent   = 30;
      strat_out_percent = 40;
      repeat (600)
        small_update();
      wait_links_empty();
      leg_gap_max   = 0;
      strat_gap_max = 0;
      settle_and_check("random ready");
      check_bests("backpressure end");

      for (int lane = 0; lane < MODEL_LANES; lane++)
        run_sequence($sformatf("conflation in lane %0d at a held strat_out", lane), SEQ_HELD_CONFLATION, lane);
      run_sequence("candidate queue of lane 4 filled behind a held leg_out", SEQ_HELD_CANDIDATES, 4);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        run_sequence($sformatf("withdrawal behind five unanswered candidates of lane %0d", lane),
                     SEQ_GUARD_OVERFLOW, lane);
    endtask

    //--------------------------------------------------------------------------
    // Test: reset
    //--------------------------------------------------------------------------

    static task automatic test_reset();
      longint held_edge;

      // Mid-traffic reset with packets presented on both links through it
      small_config(16);
      small_opening();
      settle_and_check("reset opening");
      leg_out_mode      = READY_RANDOM;
      strat_out_mode    = READY_RANDOM;
      leg_out_percent   = 50;
      strat_out_percent = 50;
      repeat (300)
        small_update();
      steps(150);
      while (!leg_presenting || !strat_presenting) begin
        if (leg_queue.size() == 0 && !leg_presenting)
          small_update();
        if (strat_queue.size() == 0 && !strat_presenting)
          send_strat(strategy_id(0, 0), make_book(1, 1, 2, 1));
        step();
      end
      reset_block(6, 1'b1);
      leg_queue.delete();
      strat_queue.delete();
      wait_clear_done();
      require(last_leg_accept_edge == reset_high_edge + CLEAR_CYCLES + 4 &&
              last_strat_accept_edge == reset_high_edge + CLEAR_CYCLES + 4,
              "packets held through reset not accepted at R+260");

      // Cleared state: empty leg table, empty bests, counters of the held packets only
      outputs_ready();
      for (int x = 0; x < NUM_LEGS; x++)
        void'(send_status(STS_LEG_TABLE, x, 1'b1));
      check_bests("after reset");
      settle_and_check("after reset");

      // Configuration again, traffic, check
      small_config(16);
      refresh_legs();
      small_opening();
      repeat (200)
        small_update();
      settle_and_check("traffic after reset");

      // One-cycle reset on an idle block, an access on each link at the first edge
      reset_strict = 1'b1;
      reset_active = 1'b1;
      step();
      reset_active = 1'b0;
      void'(send_status(STS_COUNTERS_A, 0, 1'b0));
      send_strat(strategy_id(2, 9), make_book(10, 10, 20, 10));
      step();
      require(leg_presenting && strat_presenting && leg_present_edge == reset_high_edge,
              "first-cycle accesses not presented at R");
      wait_clear_done();
      held_edge = reset_high_edge + CLEAR_CYCLES + 4;
      require(last_leg_accept_edge == held_edge && last_strat_accept_edge == held_edge,
              "first-cycle accesses not accepted at R+260");
      wait_responses();
      require(counters_a[0] == 0 && counters_a[2] == 0 && counters_a[3] == 0,
              "counters after a one-cycle reset are not zero");

      // Reset while leg_out is held and the block is stalled
      small_config(16);
      refresh_legs();
      small_opening();
      settle_and_check("configured after one-cycle reset");
      leg_out_mode = READY_OFF;
      repeat (300)
        small_update();
      steps(1500);
      reset_block(3, 1'b1);
      leg_queue.delete();
      strat_queue.delete();
      wait_clear_done();
      outputs_ready();
      small_config(16);
      refresh_legs();
      small_opening();
      repeat (200)
        small_update();
      settle_and_check("traffic after stalled reset");
      check_bests("reset end");
    endtask

    //--------------------------------------------------------------------------
    // Test: configuration and status
    //--------------------------------------------------------------------------

    static task automatic test_config_status();
      logic [31:0] evaluations;
      logic [159:0] packet;
      int          x;
      int          old_start;
      int          members [$];
      fanout_word_t word;
      int          stream_ids [12];
      longint      stream_bid [12];
      longint      leg_wait;
      longint      status_wait;
      longint      response_edge;
      longint      leg_count;
      int          id;

      // Reset values
      for (int leg = 0; leg < NUM_LEGS; leg++)
        void'(send_status(STS_LEG_TABLE, leg, 1'b1));
      void'(send_status(4'h5, 3, 1'b1));
      void'(send_status(4'hf, 2047, 1'b1));
      check_bests("reset values");
      quiesce();
      require(counters_a[0] == 0 && counters_b[0] == 0, "counters not zero after reset");

      // Dropped packets on both links
      packet = leg_packet(3, make_book(1, 1, 2, 1));
      packet[159:156] = 4'h0;
      leg_queue.push_back(packet);
      packet[159:156] = PKT_IMPLIED_IN;
      leg_queue.push_back(packet);
      packet[159:156] = 4'hf;
      leg_queue.push_back(packet);
      send_config(4'h3, 5, 64'h1234);
      send_config(4'hf, 5, 64'h1234);
      send_config(CFG_DEFINITION, strategy_id(6, 1), 64'h0001_0000_2100);
      send_config(CFG_DEFINITION, strategy_id(7, 255), 64'h0001_0000_2100);
      packet = strat_packet(strategy_id(1, 1), make_book(1, 1, 2, 1));
      packet[159:156] = PKT_CONFIG;
      strat_queue.push_back(packet);
      strat_queue.push_back(strat_packet(strategy_id(6, 0), make_book(1, 1, 2, 1)));
      strat_queue.push_back(strat_packet(strategy_id(7, 200), make_book(1, 1, 2, 1)));
      quiesce();
      require(counters_a[3] == 10, $sformatf("%0d packets counted as dropped, 10 sent", counters_a[3]));

      // Lists of about 25 on legs 0-15, no strategy books yet
      set_fair(2000, 30);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int index = 0; index < 32; index++)
          define(strategy_id(lane, index), (index + lane) % 16, (index + lane + 1 + index / 16) % 16,
                 1 + (index % 4 == 1), 1, 50);
      write_lists(0);
      for (int leg = 0; leg < NUM_LEGS; leg++)
        void'(send_status(STS_LEG_TABLE, leg, 1'b1));
      for (int leg = 0; leg < 16; leg++)
        send_leg(leg, quoted_book(fair[leg], 1));
      settle_and_check("configured");

      // Exact evaluation counts: a walk is its list, a strategy update is one
      evaluations = counters_b[0];
      send_leg(4, quoted_book(fair[4], 2));
      settle_and_check("walk count");
      require(counters_b[0] - evaluations == list_length(4),
              $sformatf("walk of leg 4 evaluated %0d, list holds %0d", counters_b[0] - evaluations, list_length(4)));
      evaluations = counters_b[0];
      send_strat(strategy_id(2, 5), make_book(0, 0, 0, 0));
      settle_and_check("strategy evaluation count");
      require(counters_b[0] - evaluations == 1,
              $sformatf("strategy update evaluated %0d strategies", counters_b[0] - evaluations));

      // DR-14: leg 7 is walked, its list is rewritten to free words with holes and
      // switched, the old words get an unrelated list, and leg 7 is walked again
      x         = 7;
      old_start = int'(leg_table_next[x][9:0]);
      evaluations = counters_b[0];
      send_leg(x, quoted_book(fair[x], 2));
      members.delete();
      for (int i = MODEL_IDS - 1; i >= 0; i--)
        if (listed[i] && (int'(planned[i].leg_a) == x || int'(planned[i].leg_b) == x))
          members.push_back(i);
      begin
        int address;
        int slot;
        address = fanout_next;
        word    = '0;
        slot    = 0;
        for (int m = 0; m < members.size(); m++) begin
          word.entry[slot + 1].valid = 1'b1;
          word.entry[slot + 1].lane  = 3'(members[m] >> 8);
          word.entry[slot + 1].index = 8'(members[m] & 255);
          slot += 2;
          if (slot >= 4 || m == members.size() - 1) begin
            word.last = (m == members.size() - 1);
            send_config(CFG_FANOUT, address, word);
            address++;
            word = '0;
            slot = 0;
          end
        end
        write_leg_table(x, {1'b1, 10'(fanout_next)});
        fanout_next = address;
      end
      word = '0;
      for (int k = 0; k < ENTRIES; k++) begin
        word.entry[k].valid = 1'b1;
        word.entry[k].lane  = 3'(k);
        word.entry[k].index = 8'(31 - k);
      end
      word.last = 1'b1;
      send_config(CFG_FANOUT, old_start, word);
      send_leg(x, quoted_book(fair[x], 1));
      void'(send_status(STS_LEG_TABLE, x, 1'b0));
      settle_and_check("DR-14 list switched during a walk");
      require(counters_b[0] - evaluations == 2 * members.size(),
              $sformatf("DR-14: two walks of leg 7 evaluated %0d, expected %0d",
                        counters_b[0] - evaluations, 2 * members.size()));

      // DR-9: strategy updates as fast as accepted, each improving the implied
      // bid of one leg and the implied offer of another; then a leg update and a
      // status request on leg_in must get through
      for (int leg = 0; leg < 16; leg++)
        send_leg(leg, quoted_book(fair[leg], 1));
      for (int k = 0; k < 12; k++) begin
        stream_ids[k] = strategy_id(k % MODEL_LANES, 16 + k);
        stream_bid[k] = spread_value(stream_ids[k]) - 30;
      end
      settle_and_check("DR-9 opening");
      for (int n = 0; n < 600; n++) begin
        id = n % 12;
        stream_bid[id] += 1;
        send_strat(stream_ids[id], make_book(stream_bid[id], 10, stream_bid[id] + 60, 10));
      end
      while (strat_queue.size() > 450)
        step();
      leg_count = leg_accepts;
      send_leg(9, quoted_book(fair[9], 2));
      void'(send_status(STS_COUNTERS_A, 0, 1'b0));
      wait_leg_accepts(leg_count + 1, 2000);
      leg_wait = last_leg_wait;
      wait_leg_accepts(leg_count + 2, 2000);
      status_wait   = last_leg_wait;
      response_edge = last_response_edge;
      while (last_response_edge == response_edge) begin
        step();
        if (edge_now - last_leg_accept_edge > 2000)
          fail("DR-9: no status response");
      end
      $display("DR-9: leg update waited %0d cycles, status request %0d, response %0d cycles after acceptance, %0d strategy updates behind",
               leg_wait, status_wait, last_response_edge - last_leg_accept_edge, strat_queue.size());
      require(strat_queue.size() > 0, "DR-9: the strategy stream ended before the leg packets got through");
      require(leg_wait <= 400 && status_wait <= 400, "DR-9: leg_in packet waited more than 400 cycles");
      require(last_response_edge - last_leg_accept_edge <= 400, "DR-9: status response took more than 400 cycles");
      settle_and_check("DR-9 end");
      $display("config_status: longest wait for a status response %0d cycles", status_wait_max);
      check_bests("configuration end");

      run_sequence("source of a best disabled, then moved out of the lists", SEQ_DISABLED_SOURCE);
      run_sequence("lists moved under a walk stalled near its start", SEQ_LIST_MOVED, 0);
      run_sequence("lists moved under a walk stalled midway", SEQ_LIST_MOVED, 12);
      run_sequence("definition writes among updates", SEQ_DEFINITIONS);
      run_sequence("definition write meeting a strategy update", SEQ_DEFINITION_MEETS);
      run_sequence("definition write queued behind a walk", SEQ_DEFINITION_BEHIND);
    endtask

    static task automatic wait_leg_accepts(longint target, int limit);
      int waited;
      waited = 0;
      while (leg_accepts < target) begin
        step();
        waited++;
        if (waited > limit)
          fail("leg_in packet not accepted in time");
      end
    endtask

    static function automatic int list_length(int leg);
      int count;
      count = 0;
      for (int id = 0; id < MODEL_IDS; id++)
        if (listed[id] && (int'(planned[id].leg_a) == leg || int'(planned[id].leg_b) == leg))
          count++;
      return count;
    endfunction

    //--------------------------------------------------------------------------
    // Test: limits
    //--------------------------------------------------------------------------

    static function automatic longint extreme_price();
      case (random_range(0, 9))
        0: return BOTTOM;
        1: return BOTTOM + random_range(1, 3);
        2: return TOP;
        3: return TOP - random_range(1, 3);
        4: return longint'(random_range(-3, 3));
        5: return TOP / 4 + random_range(-2, 2);
        6: return BOTTOM / 3 + random_range(-2, 2);
        default: return longint'($signed(random32()));
      endcase
    endfunction

    static function automatic longint extreme_qty();
      case (random_range(0, 5))
        0: return 0;
        1: return random_range(1, 4);
        2: return 4194303;
        3: return 4194303 - random_range(0, 3);
        default: return random_range(1, 5000);
      endcase
    endfunction

    static function automatic book_t extreme_book();
      return make_book(extreme_price(), extreme_qty(), extreme_price(), extreme_qty());
    endfunction

    static task automatic test_limits();
      int ids [$];
      int id;

      // Ratios 4 and 3 on legs 0-7, caps from 0 up, one disabled strategy
      define(strategy_id(0, 0), 0, 1, 4, 3, 4194303);
      define(strategy_id(1, 0), 1, 2, 3, 4, 1000);
      define(strategy_id(2, 0), 2, 3, 4, 1, 4194303);
      define(strategy_id(3, 0), 3, 0, 1, 4, 7);
      define(strategy_id(4, 0), 4, 5, 4, 4, 0);
      define(strategy_id(5, 0), 5, 6, 3, 3, 100, 1'b0);
      define(strategy_id(5, 1), 6, 7, 2, 3, 1, 1'b1, 3);
      define(strategy_id(0, 1), 7, 4, 1, 1, 4194303, 1'b1, 2);

      // A long list: leg 40 in 120 strategies over all lanes
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int k = 0; k < 20; k++)
          define(strategy_id(lane, 50 + k), (k % 2) ? 40 : 41 + k, (k % 2) ? 41 + k : 40,
                 1 + k % 4, 1 + (k / 4) % 4, 10 + k);
      write_lists(0);
      for (int id2 = 0; id2 < MODEL_IDS; id2++)
        if (listed[id2])
          ids.push_back(id2);

      // Range ends: 4 * 536870911 + 3 is the top price, one tick more is out of range
      send_leg(2, make_book(536870911, 40, 536870912, 40));
      send_leg(3, make_book(-3, 40, -3, 40));
      settle_and_check("limits range top");
      send_leg(3, make_book(-4, 40, -4, 40));
      settle_and_check("limits range top plus one");
      send_leg(0, make_book(TOP, 4194303, BOTTOM, 4194303));
      send_leg(1, make_book(BOTTOM, 4194303, TOP, 4194303));
      send_strat(strategy_id(0, 0), make_book(TOP, 4194303, BOTTOM, 4194303));
      settle_and_check("limits overflow");
      send_leg(1, make_book(1, 300, 2, 300));
      send_strat(strategy_id(0, 0), make_book(BOTTOM + 3, 2, TOP - 6, 3));
      settle_and_check("limits rounding near the ends");
      send_leg(2, make_book(12345, 0, -999, 0));
      send_leg(3, make_book(1000, 4194303, 1001, 4194303));
      send_strat(strategy_id(2, 0), make_book(-7, 4194303, 9, 4194303));
      settle_and_check("limits saturation");
      send_leg(4, make_book(100, 3, 101, 3));
      send_leg(5, make_book(10, 3, 11, 3));
      send_strat(strategy_id(4, 0), make_book(89, 5, 91, 5));
      send_strat(strategy_id(5, 0), make_book(1, 5, 3, 5));
      settle_and_check("limits quantity floor and cap zero");

      // Long list walk
      for (int x = 40; x < 61; x++)
        send_leg(x, make_book(1000 + x, 500, 1003 + x, 500));
      for (int k = 0; k < 20; k++)
        send_strat(strategy_id(k % 6, 50 + k), make_book(-50 + k, 20, 60 + k, 20));
      settle_and_check("long list");
      send_leg(40, make_book(1100, 400, 1102, 300));
      settle_and_check("long list walk");

      // Random extreme books on everything
      for (int round = 0; round < 6; round++) begin
        repeat (60) begin
          if (chance(50))
            send_leg(random_range(0, 7), extreme_book());
          else if (chance(30))
            send_leg(40 + random_range(0, 20), extreme_book());
          else begin
            id = ids[random_range(0, ids.size() - 1)];
            send_strat(id, extreme_book());
          end
        end
        settle_and_check($sformatf("limits round %0d", round));
      end
      check_bests("limits end");
      run_sequence("negative leg prices at ratios 2 and 3", SEQ_NEGATIVE_PRICES);
    endtask

    //--------------------------------------------------------------------------
    // Test: random traffic and reconfiguration
    //--------------------------------------------------------------------------

    static task automatic test_random();
      int    count;
      int    id;
      int    leg_a;
      int    leg_b;
      int    ids [$];
      strat_def_t def;
      int    base;

      set_fair(1500, 20);
      count = 72;
      for (int n = 0; n < count; n++) begin
        do
          id = strategy_id(random_range(0, 5), random_range(0, 255));
        while (listed[id]);
        leg_a = random_range(0, 11);
        do
          leg_b = random_range(0, 11);
        while (leg_b == leg_a);
        define(id, leg_a, leg_b, random_range(1, 4), random_range(1, 4), random_range(0, 60), chance(85),
               random_range(0, 3));
        has_book[id] = chance(50);
        ids.push_back(id);
      end
      write_lists(0);
      base = 512;
      for (int x = 0; x < 12; x++)
        send_leg(x, quoted_book(fair[x], random_range(1, 3)));
      settle_and_check("random opening");

      for (int round = 0; round < 8; round++) begin
        leg_gap_max       = random_range(0, 3);
        strat_gap_max     = random_range(0, 3);
        leg_out_mode      = READY_RANDOM;
        strat_out_mode    = READY_RANDOM;
        leg_out_percent   = random_range(30, 100);
        strat_out_percent = random_range(30, 100);
        repeat (150) begin
          if (chance(55)) begin
            leg_a = random_range(0, 11);
            send_leg(leg_a, make_book(fair[leg_a] - random_range(-1, 4), random_range(0, 80),
                                      fair[leg_a] + random_range(-1, 4), random_range(0, 80)));
            if (chance(10))
              send_leg(leg_a, make_book(fair[leg_a] - random_range(-1, 4), random_range(0, 80),
                                        fair[leg_a] + random_range(-1, 4), random_range(0, 80)));
          end else begin
            id = ids[random_range(0, ids.size() - 1)];
            send_strat(id, make_book(spread_value(id) - random_range(-2, 8), random_range(0, 30),
                                     spread_value(id) + random_range(-2, 8), random_range(0, 30)));
          end
        end
        wait_links_empty();
        leg_gap_max   = 0;
        strat_gap_max = 0;
        settle_and_check($sformatf("random round %0d", round));
        if (round % 3 == 2)
          check_bests($sformatf("random round %0d", round));

        // New enables, ratios and caps, legs kept; lists moved every other round
        for (int k = 0; k < 10; k++) begin
          id  = ids[random_range(0, ids.size() - 1)];
          def = planned[id];
          define(id, def.leg_a, def.leg_b, random_range(1, 4), random_range(1, 4), random_range(0, 60),
                 chance(80), random_range(0, 3));
        end
        if (round % 2 == 0) begin
          write_lists(base);
          base = 512 - base;
        end
        refresh_legs();
        settle_and_check($sformatf("random reconfiguration %0d", round));
      end
    endtask

    //--------------------------------------------------------------------------
    // Sequences from their own reset
    //--------------------------------------------------------------------------

    static task automatic fresh_block();
      outputs_ready();
      leg_gap_max   = 0;
      strat_gap_max = 0;
      pace_enable   = 1'b0;
      forbidden_id  = -1;
      reset_block(2, 1'b0);
      wait_clear_done();
    endtask

    // A failure ends only the sequence, and the run reports it at its end
    static task automatic run_sequence(string label, int which, int first = 0, int second = 0);
      fresh_block();
      sequence_label  = label;
      sequence_failed = 1'b0;
      deferring       = 1'b1;
      fork
        sequence_body(which, first, second);
        @(sequence_abort);
      join_any
      disable fork;
      deferring = 1'b0;
      watch_leg = -1;
      watch_id  = -1;
      if (!sequence_failed)
        $display("SEQUENCE PASS %s", label);
    endtask

    static task automatic sequence_body(int which, int first, int second);
      case (which)
        SEQ_WITHDRAWN_CHALLENGER: withdrawn_challenger(first, second);
        SEQ_DISABLED_SOURCE:      disabled_source();
        SEQ_LIST_MOVED:           list_moved_under_walk(first);
        SEQ_EQUAL_CANDIDATES:     equal_candidates(first, second);
        SEQ_WITHDRAWN_IN_BURST:   withdrawn_behind_burst();
        SEQ_HELD_CONFLATION:      held_conflation(first);
        SEQ_DEFINITION_MEETS:     definition_meets_update();
        SEQ_HELD_CANDIDATES:      candidates_behind_held_leg_out(first);
        SEQ_DEFINITION_BEHIND:    definition_behind_walk();
        SEQ_GUARD_OVERFLOW:       withdrawal_behind_held_candidates(first);
        SEQ_NEGATIVE_PRICES:      negative_prices();
        SEQ_LOWER_SOURCE:         lower_source(first);
        default:                  definitions_among_updates();
      endcase
    endtask

    static function automatic void watch(int leg, bit side);
      watch_leg  = leg;
      watch_side = side;
      watch_log.delete();
    endfunction

    static function automatic string watch_text();
      string text;
      text = "";
      foreach (watch_log[i])
        text = {text, (i == 0) ? "" : ", ", level_text(watch_log[i])};
      return (text == "") ? "nothing" : text;
    endfunction

    static function automatic void watch_strategy(int id, bit side);
      watch_id      = id;
      watch_id_side = side;
      watch_id_log.delete();
    endfunction

    static function automatic string watch_strategy_text();
      string text;
      text = "";
      foreach (watch_id_log[i])
        text = {text, (i == 0) ? "" : ", ",
                $sformatf("%s gen %0d", level_text(watch_id_log[i].level), watch_id_log[i].generation)};
      return (text == "") ? "nothing" : text;
    endfunction

    // Two updates of one strategy accepted exactly delay cycles apart
    static task automatic send_strat_apart(int id, book_t first, book_t second, int delay);
      longint first_edge;
      send_strat(id, first);
      wait_links_empty();
      first_edge = last_strat_accept_edge;
      steps(delay - 1);
      send_strat(id, second);
      wait_links_empty();
      require(last_strat_accept_edge - first_edge == delay,
              $sformatf("updates accepted %0d cycles apart, %0d planned", last_strat_accept_edge - first_edge, delay));
    endtask

    // Status reads of the two bests of one leg, compared with the model
    static task automatic check_leg_bests(int leg);
      logic [7:0] tag;
      outputs_ready();
      settle();
      tag                = send_status(STS_BEST_BID, leg, 1'b1);
      tag_best[tag]      = best_bid[leg];
      tag_best_used[tag] = 1'b1;
      tag                = send_status(STS_BEST_OFFER, leg, 1'b1);
      tag_best[tag]      = best_offer[leg];
      tag_best_used[tag] = 1'b1;
      wait_responses();
    endtask

    //--------------------------------------------------------------------------
    // Sequence: a challenger that withdraws its candidate
    //--------------------------------------------------------------------------

    // Leg 20 has its implied bid 95 x 10 from S1 = 20 - 21 (lane 2). The
    // challenger, 20 - 22 (lane 4) or 23 - 20 (lane 5), bids 98 x 10 for leg 20
    // and withdraws it delay cycles later. Thirty strategies on leg 20 without
    // books make the rescan long.
    static task automatic withdrawn_challenger(int challenger, int delay);
      int    s1;
      book_t offered;

      s1 = strategy_id(2, 0);
      define(s1, 20, 21, 1, 1, 1000);
      define(strategy_id(4, 1), 20, 22, 1, 1, 1000);
      define(strategy_id(5, 2), 23, 20, 1, 1, 1000);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int k = 0; k < 5; k++)
          define(strategy_id(lane, 10 + k), (k % 2 == 0) ? 20 : 30 + k, (k % 2 == 0) ? 30 + k : 20, 1, 1, 1000);
      write_lists(0);
      send_leg(20, make_book(200, 100, 210, 100));
      for (int x = 21; x < 24; x++)
        send_leg(x, make_book(90, 100, 95, 100));
      for (int x = 30; x < 35; x++)
        send_leg(x, make_book(10, 100, 12, 100));
      send_strat(s1, make_book(5, 10, 0, 0));
      settle_and_check("opening");
      require(last_in_bid[20] == make_level_of(95, 10),
              $sformatf("leg 20 implied bid %s before the challenge, expected 95 x 10", level_text(last_in_bid[20])));

      watch(20, 1'b0);
      if (int'(planned[challenger].leg_a) == 20)
        offered = make_book(8, 10, 0, 0);
      else
        offered = make_book(0, 0, -8, 10);
      send_strat_apart(challenger, offered, '0, delay);
      settle_and_check("challenge");
      require(watch_log.size() == 3 && watch_log[0] == make_level_of(98, 10) && is_empty(watch_log[1]) &&
              watch_log[2] == make_level_of(95, 10),
              $sformatf("leg 20 implied bids quoted %s, expected 98 x 10, empty, 95 x 10", watch_text()));
      check_leg_bests(20);
    endtask

    //--------------------------------------------------------------------------
    // Sequence: the source of a best is disabled and leaves the lists
    //--------------------------------------------------------------------------

    // S = 20 - 21 (lane 3) gives leg 20 its implied bid 100 x 20 and leg 21 its
    // implied offer 150 x 20, and T = 20 - 22 (lane 1) has the next bid, 97 x 20
    static task automatic disabled_source();
      int s;
      int t;
      int address;

      s = strategy_id(3, 10);
      t = strategy_id(1, 5);
      define(s, 20, 21, 1, 1, 1000);
      define(t, 20, 22, 1, 1, 1000);
      for (int lane = 0; lane < MODEL_LANES; lane++)
        for (int k = 0; k < 4; k++)
          define(strategy_id(lane, 20 + k), (k < 2) ? 20 : 21, 30 + 4 * lane + k, 1, 1, 1000);
      write_lists(0);
      send_leg(20, make_book(150, 50, 160, 50));
      send_leg(21, make_book(90, 100, 95, 100));
      send_leg(22, make_book(90, 100, 95, 100));
      for (int x = 30; x < 54; x++)
        send_leg(x, make_book(40, 100, 45, 100));
      send_strat(s, make_book(10, 20, 0, 0));
      send_strat(t, make_book(7, 20, 0, 0));
      settle_and_check("opening");
      require(last_in_bid[20] == make_level_of(100, 20) && last_in_offer[21] == make_level_of(150, 20) &&
              !is_empty(last_out_bid[s].level) && !is_empty(last_out_offer[s].level),
              "opening state not as planned");

      // Disable S with its legs kept, then move both lists without it
      define(s, 20, 21, 1, 1, 1000, 1'b0, 0, 1'b0);
      address = write_list(20, fanout_next);
      address = write_list(21, address);
      fanout_next = address;
      settle_and_check("disabled and moved");
      require(last_in_bid[20] == make_level_of(97, 20),
              $sformatf("leg 20 implied bid %s, expected 97 x 20 from strategy %0d.%0d",
                        level_text(last_in_bid[20]), t >> 8, t & 255));
      require(is_empty(last_in_offer[21]),
              $sformatf("leg 21 implied offer %s, expected empty", level_text(last_in_offer[21])));
      require(is_empty(last_out_bid[s].level) && is_empty(last_out_offer[s].level),
              $sformatf("disabled strategy still quoted at %s / %s",
                        level_text(last_out_bid[s].level), level_text(last_out_offer[s].level)));
      check_bests("disabled and moved");

      // Walks of both legs after the switch must not reach S
      untouched[s] = 1'b1;
      send_leg(20, make_book(151, 50, 160, 50));
      send_leg(21, make_book(90, 100, 94, 100));
      settle_and_check("walks of both legs");
      check_bests("walks of both legs");
    endtask

    //--------------------------------------------------------------------------
    // Sequence: lists moved while a walk is stalled
    //--------------------------------------------------------------------------

    // Leg 24 is in 80 strategies of lane 1 and its list stands alone at words
    // 600 to 615, more than the walker and the lane queue hold, so a stalled
    // walk still has words of it to read. strat_out is held, so a walk of leg
    // 24 stalls, while leg 24's list moves to words 300 on and leg 25's list
    // (12 strategies over all lanes, one entry to a word) is written over
    // words 600 to 611. strat_out may be let go for a few cycles first, to
    // stall the walk further on.
    static task automatic list_moved_under_walk(int released);
      int          others [$];
      logic [31:0] evaluations;

      for (int k = 0; k < 80; k++)
        define(strategy_id(1, k), 24, 30 + k % 6, 1, 1, 1000);
      for (int k = 0; k < 12; k++) begin
        define(strategy_id(k % MODEL_LANES, 150 + k), 25, 36 + k % 4, 1, 1, 1000);
        others.push_back(strategy_id(k % MODEL_LANES, 150 + k));
      end
      write_lists(0);
      void'(write_list(24, 600));
      send_leg(24, make_book(1000, 100, 1004, 100));
      send_leg(25, make_book(2000, 100, 2004, 100));
      for (int x = 30; x < 40; x++)
        send_leg(x, make_book(500 + x, 100, 503 + x, 100));
      settle_and_check("opening");

      // Stall the walk part way
      evaluations    = counters_b[0];
      strat_out_mode = READY_OFF;
      send_leg(24, make_book(1001, 100, 1003, 100));
      wait_links_empty();
      steps(100);
      if (released > 0) begin
        strat_out_mode = READY_ON;
        steps(released);
        strat_out_mode = READY_OFF;
        steps(100);
      end
      void'(send_status(STS_COUNTERS_B, 0, 1'b0));
      wait_responses();
      require(strat_out_valid === 1'b1 && counters_b[0] != evaluations && counters_b[0] - evaluations < 80,
              $sformatf("walk not stalled part way, %0d of 80 strategies evaluated", counters_b[0] - evaluations));
      $display("%s: walk of leg 24 stalled after %0d of 80 evaluations", sequence_label, counters_b[0] - evaluations);

      foreach (others[i])
        untouched[others[i]] = 1'b1;
      void'(write_list(24, 300, 2));
      void'(write_list(25, 600, 1));
      steps(300);
      outputs_ready();
      settle_and_check("lists moved");
      require(counters_b[0] - evaluations == 80,
              $sformatf("stalled walk of leg 24 evaluated %0d, its old list holds 80", counters_b[0] - evaluations));
      foreach (others[i])
        untouched[others[i]] = 1'b0;

      // Walks of both new lists
      evaluations = counters_b[0];
      send_leg(24, make_book(1000, 100, 1004, 100));
      settle_and_check("walk of the new list of leg 24");
      require(counters_b[0] - evaluations == 80,
              $sformatf("walk of leg 24 evaluated %0d, its list holds 80", counters_b[0] - evaluations));
      evaluations = counters_b[0];
      send_leg(25, make_book(2001, 100, 2003, 100));
      settle_and_check("walk of the new list of leg 25");
      require(counters_b[0] - evaluations == 12,
              $sformatf("walk of leg 25 evaluated %0d, its list holds 12", counters_b[0] - evaluations));
      check_bests("new lists");
    endtask

    //--------------------------------------------------------------------------
    // Sequence: equal implied-in candidates in every arrival order
    //--------------------------------------------------------------------------

    // S1 = 40 - 41 and S2 = 40 - 42 in the given lanes both bid 100 for leg 40.
    // T1 = 40 - 41 and T2 = 40 - 42 have no book, and their bids are second
    // generation from leg 40's implied bid, usable only with the other origin.
    static task automatic equal_candidates(int lane_1, int lane_2);
      int    s1;
      int    s2;
      int    qty_1;
      int    qty_2;
      string variant;
      book_t book_1;
      book_t book_2;
      book_t leg_b;
      book_t leg_c;

      s1 = strategy_id(lane_1, 30);
      s2 = strategy_id(lane_2, 31);
      define(s1, 40, 41, 1, 1, 1000);
      define(s2, 40, 42, 1, 1, 1000);
      define(strategy_id(3, 40), 40, 41, 1, 1, 1000);
      define(strategy_id(0, 41), 40, 42, 1, 1, 1000);
      write_lists(0);
      leg_b = make_book(90, 100, 95, 100);
      leg_c = make_book(80, 100, 85, 100);

      for (int mode = 0; mode < 3; mode++) begin
        qty_1  = (mode == 0) ? 10 : (mode == 1) ? 20 : 15;
        qty_2  = (mode == 0) ? 20 : (mode == 1) ? 10 : 15;
        book_1 = make_book(10, qty_1, 0, 0);
        book_2 = make_book(20, qty_2, 0, 0);
        for (int order = 0; order < 6; order++) begin
          variant = $sformatf("quantities %0d and %0d, order %0d", qty_1, qty_2, order);

          // Starting point
          send_leg(41, (order == 4) ? make_book(0, 0, 95, 100) : leg_b);
          send_leg(42, (order == 5) ? make_book(0, 0, 85, 100) : leg_c);
          send_strat(s1, (order == 4) ? book_1 : '0);
          send_strat(s2, (order == 5) ? book_2 : '0);
          settle_and_check({variant, ", start"});

          case (order)
            0: begin
              send_strat(s1, book_1);
              settle_and_check({variant, ", first"});
              send_strat(s2, book_2);
            end
            1: begin
              send_strat(s2, book_2);
              settle_and_check({variant, ", first"});
              send_strat(s1, book_1);
            end
            2: begin
              send_strat(s1, book_1);
              send_strat(s2, book_2);
            end
            3: begin
              send_strat(s2, book_2);
              send_strat(s1, book_1);
            end
            4: begin
              send_leg(41, leg_b);
              send_strat(s2, book_2);
            end
            default: begin
              send_leg(42, leg_c);
              send_strat(s1, book_1);
            end
          endcase
          wait_links_empty();
          if (order >= 4)
            require(last_leg_accept_edge == last_strat_accept_edge,
                    $sformatf("%s: leg and strategy updates accepted at edges %0d and %0d", variant,
                              last_leg_accept_edge, last_strat_accept_edge));
          settle_and_check(variant);
          check_leg_bests(40);
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // Sequence: equal implied-in levels from a lower and a higher source
    //--------------------------------------------------------------------------

    // L = 44 - 45 and H = 44 - 46 share the lane, L at the lower index, and
    // leg 44 has no real book. Both give leg 44 a bid of 100 x 20 and an
    // offer of 125 x 20, and L must take both bests from H, first in a walk
    // of leg 45 and then in its own strategy update. The origin of the best
    // decides which of the two strategies can price its implied-out sides
    // from it, so a lost tie also shows on strat_out. A later withdrawal of
    // H must leave leg 44 unquoted.
    //
    // The equal candidates of H must not be forwarded at all once L holds
    // the bests. T = 42 - 43 in the next lane stops the implied-in table
    // behind a held leg_out first, so a forwarded candidate would keep its
    // credit and a few of them would stop the lane. Every update of H must
    // still be taken from strat_in.
    static task automatic lower_source(int lane);
      int     lower;
      int     higher;
      int     t;
      book_t  lower_book;
      book_t  higher_book;
      longint accepted;

      lower       = strategy_id(lane, 20);
      higher      = strategy_id(lane, 200);
      t           = strategy_id((lane + 1) % MODEL_LANES, 41);
      lower_book  = make_book(20, 20, 40, 20);
      higher_book = make_book(10, 20, 30, 20);
      define(lower, 44, 45, 1, 1, 1000);
      define(higher, 44, 46, 1, 1, 1000);
      define(t, 42, 43, 1, 1, 1000);
      write_lists(0);
      send_leg(42, make_book(300, 50, 310, 50));
      send_leg(43, make_book(100, 50, 110, 50));
      send_leg(45, make_book(79, 100, 86, 100));
      send_leg(46, make_book(90, 100, 95, 100));
      send_strat(t, make_book(180, 10, 230, 10));
      send_strat(higher, higher_book);
      send_strat(lower, lower_book);
      settle_and_check("opening");
      require(best_bid[44].level == make_level_of(100, 20) && int'(best_bid[44].source) == higher &&
              best_offer[44].level == make_level_of(125, 20) && int'(best_offer[44].source) == higher,
              "leg 44 bests of the opening not from H");

      // Tie in a walk of leg 45
      send_leg(45, make_book(80, 100, 85, 100));
      settle_and_check("tie in a walk of leg 45");
      require(best_bid[44].level == make_level_of(100, 20) && int'(best_bid[44].source) == lower &&
              best_offer[44].level == make_level_of(125, 20) && int'(best_offer[44].source) == lower,
              "leg 44 bests after the walk not from L");
      check_leg_bests(44);

      // Updates of H behind a stopped table
      leg_out_mode = READY_OFF;
      for (int k = 1; k <= 2; k++)
        send_strat(t, make_book(180 + k, 10, 230 - k, 10));
      steps(200);
      require(leg_out_valid === 1'b1, "nothing waiting at the held leg_out");
      accepted = strat_accepts;
      repeat (24)
        send_strat(higher, higher_book);
      steps(400);
      require(links_empty() && strat_accepts - accepted == 24,
              $sformatf("%0d of 24 updates of H taken behind the held leg_out", strat_accepts - accepted));
      outputs_ready();
      settle_and_check("updates of H released");
      check_leg_bests(44);

      watch(44, 1'b0);
      send_strat(higher, '0);
      settle_and_check("H withdrawn after the walk");
      require(watch_log.size() == 0,
              $sformatf("leg 44 implied bids quoted %s after H withdrew, expected none", watch_text()));

      // Back to bests from H
      send_strat(higher, higher_book);
      send_strat(lower, '0);
      settle_and_check("L withdrawn");
      require(int'(best_bid[44].source) == higher && int'(best_offer[44].source) == higher,
              "leg 44 bests after the withdrawal of L not from H");

      // Tie in a strategy update of L
      send_strat(lower, lower_book);
      settle_and_check("tie in a strategy update");
      check_leg_bests(44);

      watch(44, 1'b1);
      send_strat(higher, '0);
      settle_and_check("H withdrawn after the strategy update");
      require(watch_log.size() == 0,
              $sformatf("leg 44 implied offers quoted %s after H withdrew, expected none", watch_text()));
      check_leg_bests(44);
    endtask

    //--------------------------------------------------------------------------
    // Sequence: a withdrawal behind a burst of candidates
    //--------------------------------------------------------------------------

    // Lane 3 holds S0 to S9 = (30 + k) - 50 with bids of 5 x 10. A bid on leg
    // 50 gives all ten of them a candidate at once, and S9 withdraws its bid
    // delay cycles later, when more candidates of the lane are still unanswered
    // than the lane can name one by one.
    static task automatic withdrawn_behind_burst();
      int last;

      for (int k = 0; k < 10; k++)
        define(strategy_id(3, 40 + k), 30 + k, 50, 1, 1, 1000);
      write_lists(0);
      for (int k = 0; k < 10; k++) begin
        send_leg(30 + k, make_book(200, 100, 210, 100));
        send_strat(strategy_id(3, 40 + k), make_book(5, 10, 0, 0));
      end
      send_leg(50, make_book(0, 0, 60, 100));
      settle_and_check("opening");

      last = strategy_id(3, 49);
      for (int delay = 0; delay <= 30; delay++) begin
        send_leg(50, make_book(90, 100, 60, 100));
        wait_links_empty();
        steps(delay);
        send_strat(last, '0);
        settle_and_check($sformatf("withdrawal %0d cycles after the leg update", delay));
        check_leg_bests(39);
        send_leg(50, make_book(0, 0, 60, 100));
        send_strat(last, make_book(5, 10, 0, 0));
        settle_and_check($sformatf("restored after %0d cycles", delay));
      end
    endtask

    //--------------------------------------------------------------------------
    // Sequence: conflation at a held strat_out
    //--------------------------------------------------------------------------

    // S0 to S2 in the lane have private legs (A = 10 + k, B = 20 + k), so a
    // move of one leg changes one side of one strategy. T in another lane fills
    // strat_out first, and the quotes of S0 to S2 wait in the lane queue, where
    // a newer value of a strategy side must replace the waiting one and a value
    // of the other side must not. Seven quotes stay within the lane's eight
    // quote credits, so the lane never stops.
    static task automatic held_conflation(int lane);
      int t;
      int ids      [3];
      int legs     [7] = '{10, 11, 22, 12, 22, 11, 10};
      int expected [3][2] = '{'{1, 0}, '{1, 0}, '{1, 1}};

      t = strategy_id((lane + 3) % MODEL_LANES, 7);
      define(t, 30, 31, 1, 1, 1000);
      for (int k = 0; k < 3; k++) begin
        ids[k] = strategy_id(lane, 10 + k);
        define(ids[k], 10 + k, 20 + k, 1, 1, 1000);
      end
      write_lists(0);
      for (int k = 0; k < 3; k++) begin
        send_leg(10 + k, make_book(100, 50, 110, 50));
        send_leg(20 + k, make_book(40, 50, 45, 50));
      end
      send_leg(30, make_book(100, 50, 110, 50));
      send_leg(31, make_book(40, 50, 45, 50));
      settle_and_check("opening");

      // Bid of S0, bid of S1, offer and bid of S2, then newer values of the
      // offer of S2, the bid of S1 and the bid of S0
      strat_out_mode = READY_OFF;
      send_leg(30, make_book(101, 50, 110, 50));
      wait_links_empty();
      steps(40);
      require(strat_out_valid === 1'b1, "nothing waiting at the held strat_out");
      foreach (legs[i]) begin
        if (legs[i] < 20)
          send_leg(legs[i], make_book(101 + i, 50, 110, 50));
        else
          send_leg(legs[i], make_book(41 + i, 50, 45, 50));
        wait_links_empty(400);
        steps(40);
      end

      for (int id = 0; id < MODEL_IDS; id++) begin
        quote_count[id][0] = 0;
        quote_count[id][1] = 0;
      end
      outputs_ready();
      settle_and_check("released");
      require(quote_count[t][0] == 1 && quote_count[t][1] == 0,
              $sformatf("strategy %0d.7 sent %0d bid and %0d offer quotes after the release, expected 1 and 0",
                        t >> 8, quote_count[t][0], quote_count[t][1]));
      for (int k = 0; k < 3; k++)
        require(quote_count[ids[k]][0] == expected[k][0] && quote_count[ids[k]][1] == expected[k][1],
                $sformatf("strategy %0d.%0d sent %0d bid and %0d offer quotes after the release, expected %0d and %0d",
                          lane, 10 + k, quote_count[ids[k]][0], quote_count[ids[k]][1], expected[k][0],
                          expected[k][1]));
    endtask

    //--------------------------------------------------------------------------
    // Sequence: definition writes among updates
    //--------------------------------------------------------------------------

    // The small configuration, with new ratios, caps and enables written
    // between the updates of both links and never after a quiet point
    static task automatic definitions_among_updates();
      int         id;
      strat_def_t def;

      small_config(16);
      small_opening();
      settle_and_check("opening");
      for (int round = 0; round < 4; round++) begin
        repeat (120) begin
          small_update();
          if (chance(12)) begin
            id  = strategy_id(random_range(0, MODEL_LANES - 1), random_range(0, 15));
            def = planned[id];
            define(id, def.leg_a, def.leg_b, random_range(1, 3), random_range(1, 3), random_range(5, 60),
                   chance(85));
          end
        end
        settle_and_check($sformatf("round %0d", round));
        check_bests($sformatf("round %0d", round));
      end
    endtask

    //--------------------------------------------------------------------------
    // Sequence: candidates behind a held leg_out
    //--------------------------------------------------------------------------

    // S = 40 - 41 in the given lane and T = 42 - 43 in the next. With leg_out
    // held, the changes that T gives fill the leg egress and stop the
    // implied-in table with a bid and an offer decision waiting. Updates that
    // better both sides of S then fill the queue of its lane up to all eight
    // candidate credits.
    static task automatic candidates_behind_held_leg_out(int lane);
      int s;
      int t;

      s = strategy_id(lane, 40);
      t = strategy_id((lane + 1) % MODEL_LANES, 41);
      define(s, 40, 41, 1, 1, 1000);
      define(t, 42, 43, 1, 1, 1000);
      write_lists(0);
      send_leg(40, make_book(200, 50, 210, 50));
      send_leg(41, make_book(100, 50, 110, 50));
      send_leg(42, make_book(300, 50, 310, 50));
      send_leg(43, make_book(100, 50, 110, 50));
      send_strat(s, make_book(80, 10, 130, 10));
      send_strat(t, make_book(180, 10, 230, 10));
      settle_and_check("opening");

      leg_out_mode = READY_OFF;
      for (int k = 1; k <= 2; k++)
        send_strat(t, make_book(180 + k, 10, 230 - k, 10));
      steps(200);
      for (int k = 1; k <= 2; k++)
        send_strat(s, make_book(80 + k, 10, 130 - k, 10));
      steps(200);
      require(leg_out_valid === 1'b1, "nothing waiting at the held leg_out");
      outputs_ready();
      settle_and_check("released");
      check_bests("released");
    endtask

    //--------------------------------------------------------------------------
    // Sequence: a definition write meeting a strategy update
    //--------------------------------------------------------------------------

    // S = 0 - 1 and D = 2 - 3 share lane 2. A strategy update of S arrives from
    // 3 cycles before to 3 cycles after a new cap for D, so that the write would
    // meet the evaluation of S if it did not wait for an idle block.
    static task automatic definition_meets_update();
      int s;
      int d;

      s = strategy_id(2, 5);
      d = strategy_id(2, 6);
      define(s, 0, 1, 1, 1, 1000);
      define(d, 2, 3, 1, 1, 1000);
      write_lists(0);
      for (int x = 0; x < 4; x++)
        send_leg(x, make_book(100 + 10 * x, 50, 104 + 10 * x, 50));
      send_strat(s, make_book(-12, 20, -8, 20));
      settle_and_check("opening");

      for (int offset = -3; offset <= 3; offset++) begin
        if (offset < 0) begin
          send_strat(s, make_book(-12 + offset, 20, -8, 20));
          steps(-offset);
        end
        define(d, 2, 3, 1, 1, 20 + offset + 3);
        if (offset >= 0) begin
          steps(offset);
          send_strat(s, make_book(-12 + offset, 20, -8, 20));
        end
        settle_and_check($sformatf("strategy update %0d cycles after the definition write", offset));
      end
    endtask

    //--------------------------------------------------------------------------
    // Sequence: a definition write queued behind a walk
    //--------------------------------------------------------------------------

    // Leg 24 is in 31 strategies of lane 1, and S = 24 - 25 is the last of
    // them, so a walk of leg 24 reaches S about thirty cycles after it starts.
    // A new cap for S follows the leg update on leg_in at once. The walk must
    // price S with the old cap, and only the evaluation of the write with
    // the new one.
    static task automatic definition_behind_walk();
      int s;

      for (int k = 0; k < 30; k++)
        define(strategy_id(1, 100 + k), 24, 30 + k % 6, 1, 1, 1000);
      s = strategy_id(1, 130);
      define(s, 24, 25, 1, 1, 1000);
      write_lists(0);
      send_leg(24, make_book(100, 50, 110, 50));
      send_leg(25, make_book(40, 50, 45, 50));
      settle_and_check("opening");

      watch_strategy(s, 1'b0);
      send_leg(24, make_book(101, 50, 110, 50));
      define(s, 24, 25, 1, 1, 20);
      settle_and_check("cap written behind the walk");
      require(watch_id_log.size() == 2 &&
              watch_id_log[0].level == make_level_of(56, 50) && watch_id_log[0].generation == 2'd1 &&
              watch_id_log[1].level == make_level_of(56, 20) && watch_id_log[1].generation == 2'd1,
              $sformatf("strategy 1.130 bids quoted %s, expected 56 x 50 gen 1, 56 x 20 gen 1",
                        watch_strategy_text()));
    endtask

    //--------------------------------------------------------------------------
    // Sequence: a withdrawal behind more candidates than the guard names
    //--------------------------------------------------------------------------

    // W0 to W4 = (10 + k) - 20 in the given lane each bid for leg 10 + k, the
    // only candidate of their updates. T = 42 - 43 in the next lane first
    // fills the leg egress behind a held leg_out, so the five candidates stay
    // unanswered. W4 then withdraws its bid while the lane's leg copy still
    // shows leg 14 without a best, and the empty candidate of that evaluation
    // must still reach the table.
    static task automatic withdrawal_behind_held_candidates(int lane);
      int ids [5];
      int t;

      t = strategy_id((lane + 1) % MODEL_LANES, 41);
      define(t, 42, 43, 1, 1, 1000);
      for (int k = 0; k < 5; k++) begin
        ids[k] = strategy_id(lane, 50 + k);
        define(ids[k], 10 + k, 20, 1, 1, 1000);
      end
      write_lists(0);
      send_leg(20, make_book(50, 100, 0, 0));
      send_leg(42, make_book(300, 50, 310, 50));
      send_leg(43, make_book(100, 50, 110, 50));
      send_strat(t, make_book(180, 10, 230, 10));
      settle_and_check("opening");

      leg_out_mode = READY_OFF;
      for (int k = 1; k <= 2; k++)
        send_strat(t, make_book(180 + k, 10, 230 - k, 10));
      steps(200);
      foreach (ids[k])
        send_strat(ids[k], make_book(5 + k, 10, 0, 0));
      steps(200);
      send_strat(ids[4], '0);
      steps(200);
      require(leg_out_valid === 1'b1, "nothing waiting at the held leg_out");
      outputs_ready();
      settle_and_check("released");
      check_bests("released");
    endtask

    //--------------------------------------------------------------------------
    // Sequence: negative leg prices at ratios 2 and 3
    //--------------------------------------------------------------------------

    // Legs 0-5 trade near -400,000,000 and legs 6-11 near -3,000. Each lane
    // holds six strategies that pair the two groups at ratios 1:2, 2:1, 1:3,
    // 3:1, 2:3 and 3:2, so that every lane doubles and triples negative
    // prices of both its legs, in walks of either leg and in strategy updates.
    static task automatic negative_prices();
      int ratios [6][2] = '{'{1, 2}, '{2, 1}, '{1, 3}, '{3, 1}, '{2, 3}, '{3, 2}};
      int ids    [$];
      int id;
      int leg;

      for (int x = 0; x < NUM_LEGS; x++)
        fair[x] = (x < 6) ? -400000000 + 1000 * x : -3000 - 40 * x;
      for (int lane = 0; lane < MODEL_LANES; lane++)
        foreach (ratios[j]) begin
          id = strategy_id(lane, 60 + j);
          if ((lane + j) % 2 == 0)
            define(id, (lane + j) % 6, 6 + j, ratios[j][0], ratios[j][1], 500);
          else
            define(id, 6 + j, (lane + j) % 6, ratios[j][0], ratios[j][1], 500);
          ids.push_back(id);
        end
      write_lists(0);
      for (int x = 0; x < 12; x++)
        send_leg(x, quoted_book(fair[x], 2));
      foreach (ids[i])
        send_strat(ids[i], make_book(spread_value(ids[i]) - 3, 20, spread_value(ids[i]) + 3, 20));
      settle_and_check("opening");
      check_bests("opening");

      for (int round = 0; round < 4; round++) begin
        repeat (40) begin
          if (chance(50)) begin
            leg = random_range(0, 11);
            send_leg(leg, make_book(fair[leg] - random_range(0, 4), random_range(0, 60),
                                    fair[leg] + random_range(0, 4), random_range(0, 60)));
          end else begin
            id = ids[random_range(0, ids.size() - 1)];
            send_strat(id, make_book(spread_value(id) - random_range(-2, 6), random_range(0, 30),
                                     spread_value(id) + random_range(-2, 6), random_range(0, 30)));
          end
        end
        settle_and_check($sformatf("round %0d", round));
      end
      check_bests("end");
    endtask

  endclass

  //----------------------------------------------------------------------------
  // Watchdog and per-cycle service
  //----------------------------------------------------------------------------

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit && !failed) begin
      deferring = 1'b0;
      bench::fail("watchdog: run did not finish");
    end
  end

  always @(negedge clk_core) begin
    edge_now = cycle + 1;
    bench::drive_reset();
    rst_n            = rst_n_drive;
    #(period_ns / 16.0);
    leg_ready_seen   = leg_in_ready;
    strat_ready_seen = strat_in_ready;
    bench::check_reset_window();
    bench::service_outputs();
    leg_out_ready    = leg_out_ready_drive;
    strat_out_ready  = strat_out_ready_drive;
    bench::service_inputs();
    leg_in_valid     = leg_in_valid_drive;
    leg_in_data      = leg_in_data_drive;
    strat_in_valid   = strat_in_valid_drive;
    strat_in_data    = strat_in_data_drive;
    #(period_ns / 8.0);
    if (leg_in_ready !== leg_ready_seen || strat_in_ready !== strat_ready_seen)
      bench::fail("an input ready changed between clock edges");
    -> serviced;
  end

  //----------------------------------------------------------------------------
  // Main
  //----------------------------------------------------------------------------

  initial begin
    int seed;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Each seed gives its own start, never zero, and seed 0 the default one
    if ($value$plusargs("seed=%d", seed) && 32'(seed) * 32'h9e37_79b9 != 32'h2545_f491)
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    bench::clear_state();
    bench::outputs_ready();
    bench::power_on_reset();

    case (test_name)
      "workload":      bench::test_workload();
      // The lane rate counts evaluations from reset on empty books, so it
      // follows the latency cases after a reset of its own.
      "latency_leg": begin
        bench::test_latency_leg();
        bench::fresh_block();
        bench::test_lane_rate();
      end
      "latency_strat": bench::test_latency_strat();
      "generations":   bench::test_generations();
      "rescan":        bench::test_rescan();
      "hazards":       bench::test_hazards();
      "capacity":      bench::test_capacity();
      "backpressure":  bench::test_backpressure();
      "reset":         bench::test_reset();
      "config_status": bench::test_config_status();
      "limits":        bench::test_limits();
      "random":        bench::test_random();
      default:         bench::fail($sformatf("unknown test %s", test_name));
    endcase

    if (sequence_faults.size() > 0) begin
      string names;
      names = "";
      foreach (sequence_faults[i])
        names = {names, (i == 0) ? "" : "; ", sequence_faults[i]};
      bench::fail($sformatf("%0d sequence(s) failed: %s", sequence_faults.size(), names));
    end

    if (!failed) begin
      $display("run %s: %0d cycles, %0d leg and %0d strategy packets, %0d implied-in and %0d implied-out quotes",
               test_name, cycle, leg_accepts, strat_accepts, in_slots, out_slots);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
