//------------------------------------------------------------------------------
// ipe_leg_best.sv
// Implied-in best table and candidate decision
//------------------------------------------------------------------------------

module ipe_leg_best
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic [1:0]           candidate_valid [N_LANES],
  input  candidate_t [1:0]     candidate [N_LANES],
  output logic [1:0]           candidate_credit [N_LANES],

  output logic                 implied_valid,
  output logic [LEG_W-1:0]     implied_leg,
  output logic                 implied_rescan,
  input  logic                 implied_taken,

  input  logic                 steal_valid,
  input  logic [LEG_W-1:0]     steal_leg,
  output implied_book_t        steal_half,

  output logic [1:0]           in_quote_valid,
  output in_quote_t [1:0]      in_quote,
  input  logic                 in_quote_ready,

  input  logic                 status_read_valid,
  output logic                 status_read_ready,
  input  logic [LEG_W-1:0]     status_leg,

  output logic [1:0]           best_changes,
  output logic                 idle
);

  localparam int DEPTH  = CANDIDATE_DEPTH;
  localparam int ROWS   = DEPTH / 2;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int ROW_W  = PTR_W - 1;
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(DEPTH + 1);

  // Fields of a queued candidate that differ between the two lane slots
  typedef struct packed {
    logic    side;
    level_t  level;
  } slot_part_t;

  // Fields shared by both slots of one lane transfer
  typedef struct packed {
    logic [LEG_W-1:0]    leg;
    logic [LEG_W-1:0]    origin;
    logic [INDEX_W-1:0]  index;
  } shared_part_t;

  typedef struct packed {
    logic  change;
    logic  rescan;
  } verdict_t;

  //----------------------------------------------------------------------------
  // Candidate queues
  //----------------------------------------------------------------------------

  // The queues are the transport registers of the lane links. Tail rows are
  // enabled from registers, and the late lane valid only picks the slot that
  // feeds each bank.
  logic [N_LANES-1:0]  head_valid;
  logic [N_LANES-1:0]  head_side;
  slot_part_t          head_part [N_LANES];
  shared_part_t        head_shared [N_LANES];
  logic [1:0][N_LANES-1:0] side_pop;

  for (genvar l = 0; l < N_LANES; l++) begin : g_queue
    slot_part_t          even_part [ROWS];
    slot_part_t          odd_part [ROWS];
    shared_part_t        even_shared [ROWS];
    shared_part_t        odd_shared [ROWS];
    logic [DEPTH-1:0]    read_select;
    logic [PTR_W-1:0]    write_ptr;
    logic [CNT_W-1:0]    count;
    logic                pop;
    logic [1:0]          arrivals;
    logic                even_first;
    logic                odd_first;
    logic                even_write;
    logic                odd_write;
    logic [ROW_W-1:0]    even_row;
    logic [ROW_W-1:0]    odd_row;
    slot_part_t          even_data;
    slot_part_t          odd_data;
    candidate_t [1:0]    arriving;

    assign arriving = candidate[l];

    // Tail rows and slot steering
    always_comb begin
      arrivals   = 2'(candidate_valid[l][0]) + 2'(candidate_valid[l][1]);
      even_first = !write_ptr[0] && candidate_valid[l][0];
      odd_first  = write_ptr[0] && candidate_valid[l][0];
      even_data  = ({1'b0, arriving[0].level} & {$bits(slot_part_t){even_first}})
                 | ({1'b1, arriving[1].level} & {$bits(slot_part_t){!even_first}});
      odd_data   = ({1'b0, arriving[0].level} & {$bits(slot_part_t){odd_first}})
                 | ({1'b1, arriving[1].level} & {$bits(slot_part_t){!odd_first}});
      odd_row    = write_ptr[PTR_W-1:1];
      if (write_ptr[0]) begin
        even_row   = write_ptr[PTR_W-1:1] + ROW_W'(1);
        even_write = count < CNT_W'(DEPTH - 1);
        odd_write  = count < CNT_W'(DEPTH);
      end else begin
        even_row   = write_ptr[PTR_W-1:1];
        even_write = count < CNT_W'(DEPTH);
        odd_write  = count < CNT_W'(DEPTH - 1);
      end
    end

    always_ff @(posedge clk) begin
      if (even_write) begin
        even_part[even_row]   <= even_data;
        even_shared[even_row] <= {arriving[0].leg, arriving[0].origin, arriving[0].index};
      end
      if (odd_write) begin
        odd_part[odd_row]   <= odd_data;
        odd_shared[odd_row] <= {arriving[0].leg, arriving[0].origin, arriving[0].index};
      end
    end

    // Pointers, the read pointer one-hot
    assign pop = side_pop[0][l] || side_pop[1][l];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_select <= DEPTH'(1);
        write_ptr   <= '0;
        count       <= '0;
      end else begin
        if (pop) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        write_ptr <= write_ptr + PTR_W'(arrivals);
        count     <= pop ? count + CNT_W'(arrivals) - CNT_W'(1) : count + CNT_W'(arrivals);
      end
    end

    // Head
    always_comb begin
      head_part[l]   = '0;
      head_shared[l] = '0;
      for (int r = 0; r < ROWS; r++) begin
        head_part[l]   = head_part[l] | (even_part[r] & {$bits(slot_part_t){read_select[2*r]}})
                       | (odd_part[r] & {$bits(slot_part_t){read_select[2*r+1]}});
        head_shared[l] = head_shared[l] | (even_shared[r] & {$bits(shared_part_t){read_select[2*r]}})
                       | (odd_shared[r] & {$bits(shared_part_t){read_select[2*r+1]}});
      end
    end

    slot_part_t head;

    assign head          = head_part[l];
    assign head_valid[l] = count != '0;
    assign head_side[l]  = head.side;
  end

  //----------------------------------------------------------------------------
  // Best tables
  //----------------------------------------------------------------------------

  // One table per side, each with one read port. A broadcast read takes both
  // ports for its cycle, a status read takes them when no broadcast does, and
  // no candidate is picked then. Empty bests are stored as zero, and reset
  // writes zero into every entry at once.
  logic                      steal;
  logic [1:0][LEG_W-1:0]     pick_leg;
  logic [1:0][LEG_W-1:0]     read_leg;
  implied_level_t [1:0]      port_level;
  logic [1:0]                table_write;
  logic [1:0][LEG_W-1:0]     write_leg;
  implied_level_t [1:0]      write_level;

  always_comb begin
    steal             = steal_valid || status_read_valid;
    status_read_ready = !steal_valid;
    for (int s = 0; s < 2; s++) begin
      if (steal_valid) begin
        read_leg[s] = steal_leg;
      end else if (status_read_valid) begin
        read_leg[s] = status_leg;
      end else begin
        read_leg[s] = pick_leg[s];
      end
    end
    steal_half.bid   = port_level[0];
    steal_half.offer = port_level[1];
  end

  // The entries hold the complement, which the flip-flops' inverted outputs
  // turn back at no cost.
  for (genvar s = 0; s < 2; s++) begin : g_table
    implied_level_t       entry_n [NUM_LEGS];
    logic [NUM_LEGS-1:0]  read_select;
    logic [NUM_LEGS-1:0]  write_select;
    implied_level_t       write_data;

    always_comb begin
      read_select  = NUM_LEGS'(1) << read_leg[s];
      write_select = NUM_LEGS'(1) << write_leg[s];
      write_data   = write_level[s] & {$bits(implied_level_t){!rst}};
      port_level[s] = '0;
      for (int x = 0; x < NUM_LEGS; x++) begin
        port_level[s] = port_level[s] | (~entry_n[x] & {$bits(implied_level_t){read_select[x]}});
      end
    end

    always_ff @(posedge clk) begin
      for (int x = 0; x < NUM_LEGS; x++) begin
        if (rst || (table_write[s] && write_select[x])) begin
          entry_n[x] <= ~write_data;
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Decision pipeline, one per side
  //----------------------------------------------------------------------------

  // P picks a lane head and reads the table, J judges against the read with
  // the held change forwarded and writes a change into the table, and D
  // holds the change until it is quoted and broadcast.
  function automatic verdict_t judge(
    input logic                side,
    input level_t              level,
    input logic [STRAT_W-1:0]  source,
    input level_t              best_level,
    input logic [STRAT_W-1:0]  best_source
  );
    verdict_t  result;
    logic      live;
    logic      best_live;
    logic      same_source;
    logic      price_equal;
    logic      price_ahead;
    logic      price_behind;
    logic      qty_equal;
    logic      better;
    logic      worse;
    logic      differ;
    logic      source_lower;

    live         = level.qty != '0;
    best_live    = best_level.qty != '0;
    same_source  = best_live && source == best_source;
    price_equal  = level.price == best_level.price;
    price_ahead  = side ? level.price < best_level.price : level.price > best_level.price;
    price_behind = side ? level.price > best_level.price : level.price < best_level.price;
    qty_equal    = level.qty == best_level.qty;

    source_lower = source < best_source;
    better = live && (!best_live || price_ahead
                      || (price_equal && (level.qty > best_level.qty
                                          || (qty_equal && source_lower))));
    worse  = !live || price_behind || (price_equal && level.qty < best_level.qty);
    differ = !live || !price_equal || !qty_equal;

    result.change = same_source ? differ : better;
    result.rescan = same_source && differ && worse;
    return result;
  endfunction

  logic [1:0]               decision_free;
  logic [1:0]               decision_request;
  logic [1:0][LEG_W-1:0]    decision_leg;
  logic [1:0]               decision_rescan;
  logic [1:0][LANE_W-1:0]   decision_lane;
  logic [1:0]               quote_push;
  logic [1:0]               dropped;
  logic [1:0][LANE_W-1:0]   judged_lane;
  logic [1:0]               granted;
  logic [1:0]               busy;

  for (genvar s = 0; s < 2; s++) begin : g_side

    // Round robin over lane heads
    logic [N_LANES-1:0]  eligible;
    logic [N_LANES-1:0]  favoured;
    logic [N_LANES-1:0]  preferred;
    logic [N_LANES-1:0]  pick;
    logic                pick_found;
    logic                take;
    slot_part_t          pick_part;
    shared_part_t        pick_shared;
    logic [LANE_W-1:0]   pick_lane;

    always_comb begin
      eligible   = head_valid & (s == 0 ? ~head_side : head_side);
      preferred  = eligible & favoured;
      pick_found = eligible != '0;
      pick       = '0;
      for (int l = N_LANES - 1; l >= 0; l--) begin
        if (eligible[l]) begin
          pick = N_LANES'(1) << l;
        end
      end
      for (int l = N_LANES - 1; l >= 0; l--) begin
        if (preferred[l]) begin
          pick = N_LANES'(1) << l;
        end
      end

      pick_part   = '0;
      pick_shared = '0;
      pick_lane   = '0;
      for (int l = 0; l < N_LANES; l++) begin
        pick_part   = pick_part | (head_part[l] & {$bits(slot_part_t){pick[l]}});
        pick_shared = pick_shared | (head_shared[l] & {$bits(shared_part_t){pick[l]}});
        pick_lane   = pick_lane | (LANE_W'(l) & {LANE_W{pick[l]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        favoured <= '1;
      end else if (take) begin
        for (int l = 0; l < N_LANES; l++) begin
          favoured[l] <= LANE_W'(l) > pick_lane;
        end
      end
    end

    // P to J
    logic                judge_valid;
    logic [LEG_W-1:0]    judge_leg;
    logic [LEG_W-1:0]    judge_origin;
    logic [STRAT_W-1:0]  judge_source;
    level_t              judge_level;
    level_t              read_level;
    logic [STRAT_W-1:0]  read_source;
    logic                judge_leaves;

    // J to D
    logic                held;
    logic                done;
    logic                sent;
    logic [LEG_W-1:0]    held_leg;
    implied_level_t      held_level;
    logic                held_rescan;
    logic [LANE_W-1:0]   held_lane;

    // Judge with the pending decision forwarded
    logic                forward;
    level_t              current_level;
    logic [STRAT_W-1:0]  current_source;
    verdict_t            verdict;
    logic                live;

    always_comb begin
      forward        = held && held_leg == judge_leg;
      current_level  = forward ? held_level.level : read_level;
      current_source = forward ? held_level.source : read_source;
      verdict        = judge(1'(s), judge_level, judge_source, current_level, current_source);
      live           = judge_level.qty != '0;

      take         = pick_found && !steal && (!judge_valid || decision_free[s]);
      judge_leaves = judge_valid && (decision_free[s] || !verdict.change);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        judge_valid <= 1'b0;
      end else begin
        judge_valid <= take || (judge_valid && !judge_leaves);
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        judge_leg    <= pick_shared.leg;
        judge_origin <= pick_shared.origin;
        judge_source <= {pick_lane, pick_shared.index};
        judge_level  <= pick_part.level;
        read_level   <= port_level[s].level;
        read_source  <= port_level[s].source;
      end
    end

    // Decision register
    always_ff @(posedge clk) begin
      if (rst) begin
        held <= 1'b0;
        done <= 1'b0;
        sent <= 1'b0;
      end else if (judge_valid && decision_free[s] && verdict.change) begin
        held <= 1'b1;
        done <= 1'b0;
        sent <= 1'b0;
      end else if (decision_free[s]) begin
        held <= 1'b0;
        done <= 1'b0;
        sent <= 1'b0;
      end else begin
        done <= done || quote_push[s];
        sent <= sent || granted[s];
      end
    end

    always_ff @(posedge clk) begin
      if (judge_valid && decision_free[s]) begin
        held_leg    <= judge_leg;
        held_level  <= write_level[s];
        held_rescan <= verdict.rescan;
        held_lane   <= judge_source[STRAT_W-1:INDEX_W];
      end
    end

    // A change is written into the table as it is decided, so that its
    // broadcast can read it from the next cycle on. It is quoted once leg_tx
    // has room for both sides.
    assign quote_push[s]       = held && !done && in_quote_ready;
    assign decision_free[s]    = !held || ((done || quote_push[s]) && (sent || granted[s]));
    assign decision_request[s] = held && !sent;
    assign decision_leg[s]     = held_leg;
    assign decision_rescan[s]  = held_rescan;
    assign decision_lane[s]    = held_lane;
    assign dropped[s]          = judge_valid && !verdict.change;
    assign judged_lane[s]      = judge_source[STRAT_W-1:INDEX_W];
    assign busy[s]             = judge_valid || held;

    assign table_write[s] = judge_valid && decision_free[s] && verdict.change;
    assign write_leg[s]   = judge_leg;
    assign write_level[s] = live ? {judge_origin, judge_source, judge_level} : '0;
    assign pick_leg[s]    = pick_shared.leg;

    for (genvar l = 0; l < N_LANES; l++) begin : g_pop
      assign side_pop[s][l] = take && pick[l];
    end

    always_comb begin
      in_quote[s]            = '0;
      in_quote[s].valid      = 1'b1;
      in_quote[s].generation = 2'd1;
      in_quote[s].side       = 1'(s);
      in_quote[s].leg        = held_leg;
      in_quote[s].level      = held_level.level;
    end
  end

  assign in_quote_valid = quote_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_changes <= 2'd0;
    end else begin
      best_changes <= 2'(quote_push[0]) + 2'(quote_push[1]);
    end
  end

  //----------------------------------------------------------------------------
  // Broadcast request
  //----------------------------------------------------------------------------

  // Two requests of one leg go out together. Requests of different legs take
  // turns, so neither side can starve.
  logic        offer_turn;
  logic [1:0]  sides;

  always_comb begin
    if (decision_request == 2'b11 && decision_leg[0] != decision_leg[1]) begin
      sides = offer_turn ? 2'b10 : 2'b01;
    end else begin
      sides = decision_request;
    end
    implied_valid  = sides != 2'b00;
    implied_leg    = sides[0] ? decision_leg[0] : decision_leg[1];
    implied_rescan = |(sides & decision_rescan);
    granted        = implied_taken ? sides : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_turn <= 1'b0;
    end else if (implied_taken) begin
      offer_turn <= !offer_turn;
    end
  end

  //----------------------------------------------------------------------------
  // Candidate credits
  //----------------------------------------------------------------------------

  // A candidate that changes nothing is credited when judged, one that
  // changes a best when its broadcast is taken. The events are registered
  // before the count, and a change is credited one cycle after its broadcast
  // leaves, which the lane's guard relies on.
  logic [3:0]               returned;
  logic [3:0][LANE_W-1:0]   returned_lane;
  logic [OWED_W-1:0]        owed [N_LANES];
  logic [1:0]               credit [N_LANES];
  logic [OWED_W-1:0]        owed_total [N_LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= {granted, dropped};
    end
    returned_lane <= {decision_lane, judged_lane};
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      owed_total[l] = owed[l];
      for (int k = 0; k < 4; k++) begin
        owed_total[l] = owed_total[l] + OWED_W'(returned[k] && returned_lane[k] == LANE_W'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        owed[l]   <= '0;
        credit[l] <= 2'd0;
      end else if (owed_total[l] >= OWED_W'(3)) begin
        owed[l]   <= owed_total[l] - OWED_W'(3);
        credit[l] <= 2'd3;
      end else begin
        owed[l]   <= '0;
        credit[l] <= owed_total[l][1:0];
      end
    end
  end

  assign candidate_credit = credit;

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  always_comb begin
    idle = busy == 2'b00 && returned == '0 && head_valid == '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (owed[l] != '0 || credit[l] != 2'd0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
