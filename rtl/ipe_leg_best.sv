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

  output logic [NUM_LEGS-1:0]  walk_pending_set,
  output logic [NUM_LEGS-1:0]  rescan_pending_set,

  output logic                 implied_broadcast_valid,
  output logic [LEG_W-1:0]     implied_broadcast_leg,
  output implied_book_t        implied_broadcast_half,
  input  logic                 implied_broadcast_ready,

  input  logic                 implied_read_valid,
  input  logic [LEG_W-1:0]     implied_read_leg,
  output implied_book_t        implied_read_half,

  output logic [1:0]           in_quote_valid,
  output in_quote_t [1:0]      in_quote,
  input  logic                 in_quote_ready,

  input  logic                 status_read_valid,
  output logic                 status_read_ready,
  input  logic [LEG_W-1:0]     status_leg,
  output implied_level_t       status_bid,
  output implied_level_t       status_offer,

  output logic [1:0]           best_changes,
  output logic                 idle
);

  localparam int DEPTH  = CANDIDATE_DEPTH;
  localparam int ROWS   = DEPTH / 2;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int ROW_W  = PTR_W - 1;
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int OWED_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic  change;
    logic  rescan;
  } verdict_t;

  //----------------------------------------------------------------------------
  // Candidate queues
  //----------------------------------------------------------------------------

  // Each lane queue is its own transport register: arrivals are written
  // straight from the lane output. The two tail entries are written whenever
  // they are free, so the enables come from registers and the late lane valid
  // steers only the data and the pointer update.
  candidate_t          head [N_LANES];
  logic [N_LANES-1:0]  head_valid;
  logic [N_LANES-1:0]  head_side;
  logic [N_LANES-1:0]  pop;
  logic [N_LANES-1:0]  queue_empty;

  for (genvar l = 0; l < N_LANES; l++) begin : g_queue
    candidate_t        even_store [ROWS];
    candidate_t        odd_store [ROWS];
    logic [PTR_W-1:0]  read_ptr;
    logic [PTR_W-1:0]  write_ptr;
    logic [ROW_W-1:0]  next_row;
    logic [CNT_W-1:0]  count;
    logic [1:0]        arrivals;
    logic              even_write;
    logic              odd_write;
    logic [ROW_W-1:0]  even_row;
    logic [ROW_W-1:0]  odd_row;
    candidate_t        even_data;
    candidate_t        odd_data;
    candidate_t        lane_head;

    // Even and odd positions
    always_comb begin
      arrivals  = 2'(candidate_valid[l][0]) + 2'(candidate_valid[l][1]);
      next_row  = write_ptr[PTR_W-1:1] + ROW_W'(1);
      even_data = (!write_ptr[0] && candidate_valid[l][0]) ? candidate[l][0] : candidate[l][1];
      odd_data  = (write_ptr[0] && candidate_valid[l][0]) ? candidate[l][0] : candidate[l][1];

      if (write_ptr[0]) begin
        even_write = count < CNT_W'(DEPTH - 1);
        even_row   = next_row;
        odd_write  = count < CNT_W'(DEPTH);
      end else begin
        even_write = count < CNT_W'(DEPTH);
        even_row   = write_ptr[PTR_W-1:1];
        odd_write  = count < CNT_W'(DEPTH - 1);
      end
      odd_row = write_ptr[PTR_W-1:1];
    end

    always_ff @(posedge clk) begin
      if (even_write) begin
        even_store[even_row] <= even_data;
      end
      if (odd_write) begin
        odd_store[odd_row] <= odd_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr  <= '0;
        write_ptr <= '0;
        count     <= '0;
      end else begin
        read_ptr  <= read_ptr + PTR_W'(pop[l]);
        write_ptr <= write_ptr + PTR_W'(arrivals);
        // The late pop only selects between precomputed counts
        count     <= pop[l] ? count + CNT_W'(arrivals) - CNT_W'(1) : count + CNT_W'(arrivals);
      end
    end

    assign lane_head      = read_ptr[0] ? odd_store[read_ptr[PTR_W-1:1]] : even_store[read_ptr[PTR_W-1:1]];
    assign head[l]        = lane_head;
    assign head_valid[l]  = count != '0;
    assign head_side[l]   = lane_head.side;
    assign queue_empty[l] = count == '0;
  end

  //----------------------------------------------------------------------------
  // Table read ports
  //----------------------------------------------------------------------------

  // One read port per side. A leg update's full broadcast, a waiting implied
  // broadcast and a status request take both ports for their cycle, and no
  // candidate is picked then. An implied broadcast reads both sides of its leg,
  // so every lane merges a whole implied half that is current in both sides.
  logic                  steal;
  logic [1:0][LEG_W-1:0] pick_leg;
  logic [1:0][LEG_W-1:0] read_leg;
  logic [1:0]            port_valid;
  implied_level_t [1:0]  port_level;
  implied_level_t [1:0]  port_masked;

  always_comb begin
    steal             = implied_read_valid || implied_broadcast_valid || status_read_valid;
    status_read_ready = !implied_read_valid && !implied_broadcast_valid;
    for (int s = 0; s < 2; s++) begin
      if (implied_read_valid) begin
        read_leg[s] = implied_read_leg;
      end else if (implied_broadcast_valid) begin
        read_leg[s] = implied_broadcast_leg;
      end else if (status_read_valid) begin
        read_leg[s] = status_leg;
      end else begin
        read_leg[s] = pick_leg[s];
      end
      port_masked[s] = port_valid[s] ? port_level[s] : '0;
    end

    implied_read_half.bid        = port_masked[0];
    implied_read_half.offer      = port_masked[1];
    implied_broadcast_half.bid   = port_masked[0];
    implied_broadcast_half.offer = port_masked[1];
    status_bid                   = port_masked[0];
    status_offer            = port_masked[1];
  end

  //----------------------------------------------------------------------------
  // Decision, one side per generate branch
  //----------------------------------------------------------------------------

  function automatic verdict_t judge(
    input logic                side,
    input level_t              level,
    input logic [STRAT_W-1:0]  source,
    input logic                best_valid,
    input level_t              best_level,
    input logic [STRAT_W-1:0]  best_source
  );
    verdict_t  result;
    logic      live;
    logic      same_source;
    logic      price_equal;
    logic      price_ahead;
    logic      price_behind;
    logic      qty_equal;
    logic      better;
    logic      worse;
    logic      differ;

    live         = level.qty != '0;
    same_source  = best_valid && source == best_source;
    price_equal  = level.price == best_level.price;
    price_ahead  = side ? level.price < best_level.price : level.price > best_level.price;
    price_behind = side ? level.price > best_level.price : level.price < best_level.price;
    qty_equal    = level.qty == best_level.qty;

    better = live && (!best_valid || price_ahead
                      || (price_equal && (level.qty > best_level.qty
                                          || (qty_equal && source < best_source))));
    worse  = !live || price_behind || (price_equal && level.qty < best_level.qty);
    differ = !live || !price_equal || !qty_equal;

    result.change = same_source ? differ : better;
    result.rescan = same_source && differ && worse;
    return result;
  endfunction

  logic [1:0]               changed;
  logic [1:0]               unchanged;
  logic [1:0]               decide_busy;
  logic [1:0][LANE_W-1:0]   decide_lane;
  logic [1:0][N_LANES-1:0]  side_pop;
  logic [1:0]               slot_valid;
  logic [1:0][LEG_W-1:0]    slot_leg;
  logic [1:0]               slot_rescan;
  logic [1:0][LANE_W-1:0]   slot_lane;
  logic [1:0]               slot_free;

  for (genvar s = 0; s < 2; s++) begin : g_side

    // Round robin over lane heads
    logic [N_LANES-1:0]  eligible;
    logic [N_LANES-1:0]  favoured;
    logic [LANE_W-1:0]   pick_lane;
    logic                pick_found;
    logic                take;
    /* verilator lint_off UNUSEDSIGNAL */
    candidate_t          pick;
    /* verilator lint_on UNUSEDSIGNAL */

    always_comb begin
      eligible   = head_valid & (s == 0 ? ~head_side : head_side);
      pick_found = eligible != '0;
      pick_lane  = '0;
      for (int l = N_LANES - 1; l >= 0; l--) begin
        if (eligible[l]) begin
          pick_lane = LANE_W'(l);
        end
      end
      for (int l = N_LANES - 1; l >= 0; l--) begin
        if (eligible[l] && favoured[l]) begin
          pick_lane = LANE_W'(l);
        end
      end

      pick = '0;
      for (int l = 0; l < N_LANES; l++) begin
        if (pick_lane == LANE_W'(l)) begin
          pick = head[l];
        end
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

    // Decision stage
    logic                decide_valid;
    logic [LEG_W-1:0]    decide_leg;
    logic [LEG_W-1:0]    decide_origin;
    logic [STRAT_W-1:0]  decide_source;
    level_t              decide_level;
    logic                best_valid;
    logic [STRAT_W-1:0]  best_source;
    level_t              best_level;
    logic                forward;
    logic                current_valid;
    logic [STRAT_W-1:0]  current_source;
    level_t              current_level;
    logic                live;
    verdict_t            verdict;
    implied_level_t      decided;
    logic                ready;
    logic                update;

    // Broadcast slot, which also holds the last value written to the table
    logic                waiting;
    logic [LEG_W-1:0]    waiting_leg;
    implied_level_t      waiting_level;
    logic                waiting_rescan;
    logic [LANE_W-1:0]   waiting_lane;

    always_comb begin
      // A change decided in the pick cycle missed the table read, and is
      // taken from the slot instead. This keeps the verdict off the read path.
      current_valid  = forward ? waiting_level.level.qty != '0 : best_valid;
      current_source = forward ? waiting_level.source : best_source;
      current_level  = forward ? waiting_level.level : best_level;

      live    = decide_level.qty != '0;
      verdict = judge(1'(s), decide_level, decide_source, current_valid, current_level, current_source);
      decided = live ? {decide_origin, decide_source, decide_level} : '0;

      // A decision waits for room in leg_tx and in its broadcast slot.
      ready  = decide_valid && in_quote_ready && !slot_valid[s];
      update = ready && verdict.change;
      take   = pick_found && !steal && (!decide_valid || ready);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        decide_valid <= 1'b0;
      end else if (take) begin
        decide_valid <= 1'b1;
      end else if (ready) begin
        decide_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        decide_leg    <= pick.leg;
        decide_origin <= pick.origin;
        decide_source <= {pick_lane, pick.index};
        decide_level  <= pick.level;
        best_valid    <= port_valid[s];
        best_source   <= port_level[s].source;
        best_level    <= port_level[s].level;
        forward       <= update && decide_leg == pick.leg;
      end
    end

    // Best table of this side
    implied_level_t       table_level [NUM_LEGS];
    logic [NUM_LEGS-1:0]  table_valid;

    always_ff @(posedge clk) begin
      if (update) begin
        table_level[decide_leg] <= {decide_origin, decide_source, decide_level};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        table_valid <= '0;
      end else if (update) begin
        table_valid[decide_leg] <= live;
      end
    end

    // Implied-in quote
    in_quote_t  quote;

    always_comb begin
      quote            = '0;
      quote.valid      = 1'b1;
      quote.generation = 2'd1;
      quote.side       = 1'(s);
      quote.leg        = decide_leg;
      quote.level      = decided.level;
    end

    // Broadcast slot
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting <= 1'b0;
      end else if (update) begin
        waiting <= 1'b1;
      end else if (slot_free[s]) begin
        waiting <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (update) begin
        waiting_leg    <= decide_leg;
        waiting_level  <= decided;
        waiting_rescan <= verdict.rescan;
        waiting_lane   <= decide_source[STRAT_W-1:INDEX_W];
      end
    end

    for (genvar l = 0; l < N_LANES; l++) begin : g_pop
      assign side_pop[s][l] = take && pick_lane == LANE_W'(l);
    end

    assign pick_leg[s]       = pick.leg;
    assign port_level[s]     = table_level[read_leg[s]];
    assign port_valid[s]     = table_valid[read_leg[s]];
    assign changed[s]        = update;
    assign unchanged[s]      = ready && !verdict.change;
    assign decide_busy[s]    = decide_valid;
    assign decide_lane[s]    = decide_source[STRAT_W-1:INDEX_W];
    assign in_quote_valid[s] = update;
    assign in_quote[s]       = quote;
    assign slot_valid[s]     = waiting;
    assign slot_leg[s]       = waiting_leg;
    assign slot_rescan[s]    = waiting_rescan;
    assign slot_lane[s]      = waiting_lane;
  end

  // A lane head belongs to one side, and only that side pops it
  assign pop = side_pop[0] | side_pop[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      best_changes <= 2'd0;
    end else begin
      best_changes <= 2'(changed[0]) + 2'(changed[1]);
    end
  end

  //----------------------------------------------------------------------------
  // Broadcast request
  //----------------------------------------------------------------------------

  // Two slots of one leg go out together. A request keeps its sides until it
  // is taken. A slot is empty in the cycle after its broadcast, so a waiting
  // slot of the other side is then offered alone and cannot starve.
  logic        request_held;
  logic [1:0]  request_sides;
  logic [1:0]  sides;
  logic        taken;

  always_comb begin
    if (request_held) begin
      sides = request_sides;
    end else if (slot_valid == 2'b11 && slot_leg[0] == slot_leg[1]) begin
      sides = 2'b11;
    end else if (slot_valid == 2'b11) begin
      sides = 2'b01;
    end else begin
      sides = slot_valid;
    end

    implied_broadcast_valid = sides != 2'b00;
    implied_broadcast_leg   = sides[0] ? slot_leg[0] : slot_leg[1];
  end

  always_comb begin
    taken     = implied_broadcast_valid && implied_broadcast_ready;
    slot_free = taken ? sides : 2'b00;

    // Pending bits go out with the taken broadcast, never ahead of it
    walk_pending_set   = '0;
    rescan_pending_set = '0;
    if (taken) begin
      walk_pending_set[implied_broadcast_leg]   = 1'b1;
      rescan_pending_set[implied_broadcast_leg] = |(sides & slot_rescan);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_held  <= 1'b0;
      request_sides <= 2'b00;
    end else begin
      request_held  <= implied_broadcast_valid && !implied_broadcast_ready;
      request_sides <= sides;
    end
  end

  //----------------------------------------------------------------------------
  // Candidate credits
  //----------------------------------------------------------------------------

  // A candidate that changed nothing is credited when decided, one that
  // changed a best when its broadcast is taken. Both events are registered
  // before the count, which keeps the compare and the walker's ready off the
  // credit adders.
  logic [3:0]               returned;
  logic [3:0][LANE_W-1:0]   returned_lane;
  logic [OWED_W-1:0]        owed [N_LANES];
  logic [1:0]               credit [N_LANES];
  logic [OWED_W-1:0]        owed_total [N_LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= {slot_free, unchanged};
    end
    returned_lane <= {slot_lane, decide_lane};
  end

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      owed_total[l] = owed[l];
      for (int k = 0; k < 4; k++) begin
        if (returned[k] && returned_lane[k] == LANE_W'(l)) begin
          owed_total[l] = owed_total[l] + OWED_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        owed[l]   <= '0;
        credit[l] <= 2'd0;
      end else if (owed_total[l] >= OWED_W'(2)) begin
        owed[l]   <= owed_total[l] - OWED_W'(2);
        credit[l] <= 2'd2;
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
    idle = decide_busy == 2'b00 && slot_valid == 2'b00 && returned == '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (!queue_empty[l] || owed[l] != '0 || credit[l] != 2'd0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
