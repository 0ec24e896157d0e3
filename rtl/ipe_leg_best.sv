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

  input  logic [LEG_W-1:0]     implied_read_leg,
  output implied_book_t        implied_read_half,

  output logic [1:0]           in_quote_valid,
  output in_quote_t [1:0]      in_quote,
  input  logic                 in_quote_ready,

  input  logic [LEG_W-1:0]     status_leg,
  output implied_level_t       status_bid,
  output implied_level_t       status_offer,

  output logic [1:0]           best_changes,
  output logic                 idle
);

  localparam int DEPTH   = CANDIDATE_DEPTH;
  localparam int BANK    = DEPTH / 2;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int CNT_W   = $clog2(DEPTH + 1);
  localparam int OWED_W  = $clog2(DEPTH + 3);
  localparam int PENDING = 4;
  localparam int LEVEL_W = $bits(implied_level_t);
  localparam int ROW_W   = LEG_W - 1;

  typedef struct packed {
    logic            change;
    logic            rescan;
    logic            valid;
    implied_level_t  level;
  } decision_t;

  //----------------------------------------------------------------------------
  // Transport registers
  //----------------------------------------------------------------------------

  logic [1:0]         transport_valid [N_LANES];
  candidate_t [1:0]   transport_cand [N_LANES];

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      transport_cand[l] <= candidate[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        transport_valid[l] <= 2'b00;
      end else begin
        transport_valid[l] <= candidate_valid[l];
      end
    end
  end

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------

  // Queue positions alternate between two banks, so the two writes and the
  // two head reads of a cycle each touch both banks once.
  candidate_t         even_store [N_LANES][BANK];
  candidate_t         odd_store [N_LANES][BANK];
  logic [PTR_W-1:0]   read_ptr [N_LANES];
  logic [PTR_W-1:0]   write_ptr [N_LANES];
  logic [CNT_W-1:0]   count [N_LANES];
  logic [N_LANES-1:0] priority_mask;

  logic [NUM_LEGS-1:0] bid_valid;
  logic [NUM_LEGS-1:0] offer_valid;
  implied_level_t      bid_level [NUM_LEGS];
  implied_level_t      offer_level [NUM_LEGS];

  logic [1:0]              decide_valid;
  candidate_t [1:0]        decide_cand;
  logic [1:0][LANE_W-1:0]  decide_lane;
  logic [3:0]              decide_bank_valid;
  implied_level_t [3:0]    decide_bank_level;
  logic [1:0]              decide_hit_first;
  logic [1:0]              decide_hit_second;
  logic [1:0]              last_write;
  logic [1:0]              last_write_valid;
  implied_level_t [1:0]    last_write_level;

  // Changes of the last decision, staged
  logic                add_first;
  logic                add_second;
  logic                add_first_rescan;
  logic                add_second_rescan;
  logic                add_first_own;
  logic                add_first_other;
  logic [LEG_W-1:0]    add_first_leg;
  logic [LEG_W-1:0]    add_second_leg;
  logic [LANE_W-1:0]   add_first_lane;
  logic [LANE_W-1:0]   add_second_lane;

  // Changes waiting for the broadcast bus, one entry per leg
  logic                pending_valid [PENDING];
  logic [LEG_W-1:0]    pending_leg [PENDING];
  logic                pending_rescan [PENDING];
  logic [OWED_W-1:0]   pending_credit [PENDING][N_LANES];

  // Broadcast request on the port
  logic                request_valid;
  logic [LEG_W-1:0]    request_leg;
  implied_book_t       request_half;
  logic                request_rescan;
  logic [OWED_W-1:0]   request_credit [N_LANES];

  logic [OWED_W-1:0]   owed [N_LANES];
  logic [1:0]          credit [N_LANES];

  //----------------------------------------------------------------------------
  // Candidate queues
  //----------------------------------------------------------------------------

  logic [1:0]         arrive_count [N_LANES];
  candidate_t         arrive_first [N_LANES];
  candidate_t         arrive_second [N_LANES];
  candidate_t         head_first [N_LANES];
  candidate_t         head_second [N_LANES];
  logic [N_LANES-1:0] has_one;
  logic [N_LANES-1:0] has_two;

  candidate_t [1:0]   pair;
  logic [1:0]         pair_valid;
  logic [PTR_W-2:0]   next_row;
  candidate_t         even_head;
  candidate_t         odd_head;
  candidate_t         queue_first;
  candidate_t         queue_second;

  always_comb begin
    pair         = '0;
    pair_valid   = '0;
    next_row     = '0;
    even_head    = '0;
    odd_head     = '0;
    queue_first  = '0;
    queue_second = '0;

    for (int l = 0; l < N_LANES; l++) begin
      pair       = transport_cand[l];
      pair_valid = transport_valid[l];

      arrive_count[l]  = {1'b0, pair_valid[0]} + {1'b0, pair_valid[1]};
      arrive_first[l]  = pair_valid[0] ? pair[0] : pair[1];
      arrive_second[l] = pair[1];

      // Head reads, one per bank
      next_row = read_ptr[l][PTR_W-1:1] + (PTR_W - 1)'(1);
      if (read_ptr[l][0]) begin
        even_head    = even_store[l][next_row];
        odd_head     = odd_store[l][read_ptr[l][PTR_W-1:1]];
        queue_first  = odd_head;
        queue_second = even_head;
      end else begin
        even_head    = even_store[l][read_ptr[l][PTR_W-1:1]];
        odd_head     = odd_store[l][read_ptr[l][PTR_W-1:1]];
        queue_first  = even_head;
        queue_second = odd_head;
      end

      // Queue first, then this cycle's arrivals
      head_first[l] = (count[l] != '0) ? queue_first : arrive_first[l];
      if (count[l] >= CNT_W'(2)) begin
        head_second[l] = queue_second;
      end else if (count[l] == CNT_W'(1)) begin
        head_second[l] = arrive_first[l];
      end else begin
        head_second[l] = arrive_second[l];
      end

      has_one[l] = (count[l] != '0) || (arrive_count[l] != 2'd0);
      has_two[l] = (count[l] >= CNT_W'(2))
                || (count[l] == CNT_W'(1) && arrive_count[l] != 2'd0)
                || (arrive_count[l] == 2'd2);
    end
  end

  // Every arrival is written at the tail, even one picked at once, and the pop
  // then steps over it.
  candidate_t         even_data [N_LANES];
  candidate_t         odd_data [N_LANES];
  logic [BANK-1:0]    even_write [N_LANES];
  logic [BANK-1:0]    odd_write [N_LANES];
  logic [PTR_W-1:0]   second_ptr;

  always_comb begin
    second_ptr = '0;
    for (int l = 0; l < N_LANES; l++) begin
      second_ptr  = write_ptr[l] + PTR_W'(1);
      even_data[l] = write_ptr[l][0] ? arrive_second[l] : arrive_first[l];
      odd_data[l]  = write_ptr[l][0] ? arrive_first[l] : arrive_second[l];
      for (int e = 0; e < BANK; e++) begin
        even_write[l][e] = (arrive_count[l] != 2'd0 && write_ptr[l] == PTR_W'(2 * e))
                        || (arrive_count[l] == 2'd2 && second_ptr == PTR_W'(2 * e));
        odd_write[l][e]  = (arrive_count[l] != 2'd0 && write_ptr[l] == PTR_W'(2 * e + 1))
                        || (arrive_count[l] == 2'd2 && second_ptr == PTR_W'(2 * e + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      for (int e = 0; e < BANK; e++) begin
        if (even_write[l][e]) begin
          even_store[l][e] <= even_data[l];
        end
        if (odd_write[l][e]) begin
          odd_store[l][e] <= odd_data[l];
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Pick two candidates, round robin over lanes
  //----------------------------------------------------------------------------

  // The table is read through four banks, one per leg parity and side. A pair
  // is taken only when its two entries lie in different banks or are the same
  // entry, otherwise the second candidate waits for the next cycle.
  logic               pending_busy;
  logic               take_enable;
  logic [N_LANES-1:0] first_pick;
  logic [N_LANES-1:0] second_pick;
  logic [N_LANES-1:0] remaining;
  logic               first_found;
  logic               second_found;
  logic               second_same;
  logic [LANE_W-1:0]  first_lane;
  logic [LANE_W-1:0]  second_lane;
  logic [1:0]         pick_bank [2];
  logic               compatible;
  logic               second_taken;
  logic [1:0]         pop [N_LANES];

  logic [1:0]              pick_valid;
  candidate_t [1:0]        pick_cand;
  logic [1:0][LANE_W-1:0]  pick_lane;
  logic [LANE_W-1:0]       last_lane;

  // Intake stops while any broadcast waits. At most two decided pairs can
  // then still add changes, which bounds the broadcast queue at four.
  always_comb begin
    pending_busy = request_valid || add_first || add_second;
    for (int i = 0; i < PENDING; i++) begin
      pending_busy = pending_busy || pending_valid[i];
    end
    take_enable = in_quote_ready && !pending_busy;
  end

  // Rotating priority over lanes
  always_comb begin
    first_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l] && priority_mask[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end

    // Second pick from the remaining lanes
    remaining   = has_one & ~first_pick;
    second_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l] && priority_mask[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end

    first_found  = first_pick != '0;
    second_found = second_pick != '0;
    second_same  = first_found && !second_found && ((has_two & first_pick) != '0);

    first_lane  = '0;
    second_lane = '0;
    for (int l = 0; l < N_LANES; l++) begin
      if (first_pick[l]) begin
        first_lane = LANE_W'(l);
      end
      if (second_pick[l]) begin
        second_lane = LANE_W'(l);
      end
    end

    // Pair and bank check
    pick_cand = '0;
    for (int l = 0; l < N_LANES; l++) begin
      pick_cand[0] = pick_cand[0] | ({$bits(candidate_t){first_pick[l]}} & head_first[l]);
      pick_cand[1] = pick_cand[1] | ({$bits(candidate_t){first_pick[l] && second_same}} & head_second[l])
                                  | ({$bits(candidate_t){second_pick[l]}} & head_first[l]);
    end
    pick_lane[0] = first_lane;
    pick_lane[1] = second_same ? first_lane : second_lane;
    pick_bank[0] = {pick_cand[0].leg[0], pick_cand[0].side};
    pick_bank[1] = {pick_cand[1].leg[0], pick_cand[1].side};

    compatible    = (pick_bank[0] != pick_bank[1]) || (pick_cand[0].leg == pick_cand[1].leg);
    second_taken  = (second_found || second_same) && compatible;
    pick_valid[0] = take_enable && first_found;
    pick_valid[1] = take_enable && second_taken;
    last_lane     = (second_found && compatible) ? second_lane : first_lane;

    // Pops
    for (int l = 0; l < N_LANES; l++) begin
      pop[l] = 2'd0;
      if (take_enable && first_pick[l]) begin
        pop[l] = (second_same && compatible) ? 2'd2 : 2'd1;
      end else if (take_enable && second_pick[l] && compatible) begin
        pop[l] = 2'd1;
      end
    end
  end

  // The lanes from the one after the last served up to the top come first
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (take_enable && first_found) begin
      for (int l = 0; l < N_LANES; l++) begin
        priority_mask[l] <= LANE_W'(l) > last_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        read_ptr[l]  <= '0;
        write_ptr[l] <= '0;
        count[l]     <= '0;
      end else begin
        read_ptr[l]  <= read_ptr[l] + PTR_W'(pop[l]);
        write_ptr[l] <= write_ptr[l] + PTR_W'(arrive_count[l]);
        // The late pop only selects among precomputed counts
        case (pop[l])
          2'd0:    count[l] <= count[l] + CNT_W'(arrive_count[l]);
          2'd1:    count[l] <= count[l] + CNT_W'(arrive_count[l]) - CNT_W'(1);
          default: count[l] <= count[l] + CNT_W'(arrive_count[l]) - CNT_W'(2);
        endcase
      end
    end
  end

  //----------------------------------------------------------------------------
  // Decision
  //----------------------------------------------------------------------------

  function automatic decision_t judge(
    input logic                side,
    input logic [LEG_W-1:0]    origin,
    input level_t              level,
    input logic [STRAT_W-1:0]  source,
    input logic                best_valid,
    input implied_level_t      best
  );
    decision_t  result;
    price_t     cand_price;
    price_t     best_price;
    logic       live;
    logic       same_source;
    logic       price_equal;
    logic       price_ahead;
    logic       price_behind;
    logic       qty_equal;
    logic       tie_ahead;
    logic       better;
    logic       worse;
    logic       differ;

    cand_price = level.price;
    best_price = best.level.price;
    live       = level.qty != '0;

    same_source  = best_valid && (source == best.source);
    price_equal  = cand_price == best_price;
    price_ahead  = side ? (cand_price < best_price) : (cand_price > best_price);
    price_behind = side ? (cand_price > best_price) : (cand_price < best_price);
    qty_equal    = level.qty == best.level.qty;
    tie_ahead    = (level.qty > best.level.qty) || (qty_equal && source < best.source);

    better = live && (!best_valid || price_ahead || (price_equal && tie_ahead));
    worse  = !live || price_behind || (price_equal && level.qty < best.level.qty);
    differ = !live || !price_equal || !qty_equal;

    result.change = same_source ? differ : better;
    result.rescan = same_source && differ && worse;
    if (result.change) begin
      result.valid        = live;
      result.level.origin = origin;
      result.level.source = source;
      result.level.level  = level;
    end else begin
      result.valid = best_valid;
      result.level = best;
    end
    return result;
  endfunction

  candidate_t          cand_first;
  candidate_t          cand_second;
  logic [STRAT_W-1:0]  source_first;
  logic [STRAT_W-1:0]  source_second;
  logic [1:0]          bank_first;
  logic [1:0]          bank_second;
  logic [1:0]          best_valid;
  implied_level_t [1:0] best_level;
  implied_level_t      chain_best;
  decision_t           decide_first;
  decision_t           decide_second_table;
  decision_t           decide_second_chain;
  decision_t           decide_second;
  logic                same_leg;
  logic                same_key;
  logic                fire;
  logic                decided_first;
  logic                decided_second;
  logic                change_first;
  logic                change_second;
  logic                write_first;
  logic                write_second;

  always_comb begin
    cand_first    = decide_cand[0];
    cand_second   = decide_cand[1];
    source_first  = {decide_lane[0], cand_first.index};
    source_second = {decide_lane[1], cand_second.index};
    bank_first    = {cand_first.leg[0], cand_first.side};
    bank_second   = {cand_second.leg[0], cand_second.side};

    // Table values, or the last write where the read missed it
    best_valid[0] = decide_bank_valid[bank_first];
    best_level[0] = decide_bank_level[bank_first];
    best_valid[1] = decide_bank_valid[bank_second];
    best_level[1] = decide_bank_level[bank_second];
    if (decide_hit_first[1] && last_write[1]) begin
      best_valid[0] = last_write_valid[1];
      best_level[0] = last_write_valid[1] ? last_write_level[1] : '0;
    end else if (decide_hit_first[0] && last_write[0]) begin
      best_valid[0] = last_write_valid[0];
      best_level[0] = last_write_valid[0] ? last_write_level[0] : '0;
    end
    if (decide_hit_second[1] && last_write[1]) begin
      best_valid[1] = last_write_valid[1];
      best_level[1] = last_write_valid[1] ? last_write_level[1] : '0;
    end else if (decide_hit_second[0] && last_write[0]) begin
      best_valid[1] = last_write_valid[0];
      best_level[1] = last_write_valid[0] ? last_write_level[0] : '0;
    end

    same_leg = (decide_valid == 2'b11) && (cand_first.leg == cand_second.leg);
    same_key = same_leg && (cand_first.side == cand_second.side);

    chain_best.origin = cand_first.origin;
    chain_best.source = source_first;
    chain_best.level  = cand_first.level;

    // The second candidate of a merged pair is judged both against the table
    // and against the first candidate, and the first decision picks the result.
    decide_first = judge(cand_first.side, cand_first.origin, cand_first.level, source_first,
                         best_valid[0], best_level[0]);
    decide_second_table = judge(cand_second.side, cand_second.origin, cand_second.level, source_second,
                                best_valid[1], best_level[1]);
    decide_second_chain = judge(cand_second.side, cand_second.origin, cand_second.level,
                                source_second, cand_first.level.qty != '0, chain_best);
    decide_second = (same_key && decide_first.change) ? decide_second_chain : decide_second_table;

    // Decided and changed
    fire           = (decide_valid != 2'b00) && in_quote_ready;
    decided_first  = fire && decide_valid[0];
    decided_second = fire && decide_valid[1];
    change_first   = decided_first && decide_first.change;
    change_second  = decided_second && decide_second.change;
    write_first    = change_first && !(same_key && change_second);
    write_second   = change_second;
  end

  //----------------------------------------------------------------------------
  // Best table
  //----------------------------------------------------------------------------

  // One write per bank and cycle: a pair in one bank is a merged pair, which
  // writes its second result only.
  logic [3:0]              bank_write;
  logic [3:0][ROW_W-1:0]   bank_write_row;
  logic [3:0]              bank_write_valid;
  implied_level_t [3:0]    bank_write_level;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (write_second && bank_second == 2'(b)) begin
        bank_write[b]       = 1'b1;
        bank_write_row[b]   = cand_second.leg[LEG_W-1:1];
        bank_write_valid[b] = decide_second.valid;
        bank_write_level[b] = decide_second.level;
      end else begin
        bank_write[b]       = write_first && bank_first == 2'(b);
        bank_write_row[b]   = cand_first.leg[LEG_W-1:1];
        bank_write_valid[b] = decide_first.valid;
        bank_write_level[b] = decide_first.level;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < NUM_LEGS; x++) begin
      if (bank_write[2 * (x % 2)] && bank_write_row[2 * (x % 2)] == ROW_W'(x / 2)) begin
        bid_level[x] <= bank_write_level[2 * (x % 2)];
      end
      if (bank_write[2 * (x % 2) + 1] && bank_write_row[2 * (x % 2) + 1] == ROW_W'(x / 2)) begin
        offer_level[x] <= bank_write_level[2 * (x % 2) + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bid_valid   <= '0;
      offer_valid <= '0;
    end else begin
      for (int x = 0; x < NUM_LEGS; x++) begin
        if (bank_write[2 * (x % 2)] && bank_write_row[2 * (x % 2)] == ROW_W'(x / 2)) begin
          bid_valid[x] <= bank_write_valid[2 * (x % 2)];
        end
        if (bank_write[2 * (x % 2) + 1] && bank_write_row[2 * (x % 2) + 1] == ROW_W'(x / 2)) begin
          offer_valid[x] <= bank_write_valid[2 * (x % 2) + 1];
        end
      end
    end
  end

  // Status and walker read ports
  always_comb begin
    implied_read_half = '0;
    status_bid        = '0;
    status_offer      = '0;
    for (int x = 0; x < NUM_LEGS; x++) begin
      implied_read_half.bid   = implied_read_half.bid
                              | ({LEVEL_W{implied_read_leg == LEG_W'(x) && bid_valid[x]}} & bid_level[x]);
      implied_read_half.offer = implied_read_half.offer
                              | ({LEVEL_W{implied_read_leg == LEG_W'(x) && offer_valid[x]}} & offer_level[x]);
      status_bid              = status_bid
                              | ({LEVEL_W{status_leg == LEG_W'(x) && bid_valid[x]}} & bid_level[x]);
      status_offer            = status_offer
                              | ({LEVEL_W{status_leg == LEG_W'(x) && offer_valid[x]}} & offer_level[x]);
    end
  end

  //----------------------------------------------------------------------------
  // Bank reads
  //----------------------------------------------------------------------------

  // While a broadcast waits, intake is stopped and the banks read both sides
  // of the next leg to broadcast instead of the picked pair.
  logic [3:0][ROW_W-1:0]   bank_row;
  logic [3:0]              bank_read_valid;
  implied_level_t [3:0]    bank_read_level;
  implied_book_t           read_half;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (pending_busy) begin
        bank_row[b] = pending_leg[0][LEG_W-1:1];
      end else if (pick_bank[0] == 2'(b)) begin
        bank_row[b] = pick_cand[0].leg[LEG_W-1:1];
      end else begin
        bank_row[b] = pick_cand[1].leg[LEG_W-1:1];
      end
    end

    // Empty sides read as zero
    bank_read_valid = '0;
    bank_read_level = '0;
    for (int x = 0; x < NUM_LEGS; x++) begin
      bank_read_valid[2 * (x % 2)]     = bank_read_valid[2 * (x % 2)]
                                       || (bank_row[2 * (x % 2)] == ROW_W'(x / 2) && bid_valid[x]);
      bank_read_level[2 * (x % 2)]     = bank_read_level[2 * (x % 2)]
                                       | ({LEVEL_W{bank_row[2 * (x % 2)] == ROW_W'(x / 2) && bid_valid[x]}} & bid_level[x]);
      bank_read_valid[2 * (x % 2) + 1] = bank_read_valid[2 * (x % 2) + 1]
                                       || (bank_row[2 * (x % 2) + 1] == ROW_W'(x / 2) && offer_valid[x]);
      bank_read_level[2 * (x % 2) + 1] = bank_read_level[2 * (x % 2) + 1]
                                       | ({LEVEL_W{bank_row[2 * (x % 2) + 1] == ROW_W'(x / 2) && offer_valid[x]}} & offer_level[x]);
    end

    // Broadcast half
    if (pending_leg[0][0]) begin
      read_half.bid   = bank_read_level[2];
      read_half.offer = bank_read_level[3];
    end else begin
      read_half.bid   = bank_read_level[0];
      read_half.offer = bank_read_level[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 2'b00;
    end else if (in_quote_ready) begin
      decide_valid <= pick_valid;
    end
  end

  // The pair being decided writes the table at the edge that registers this
  // read. Instead of forwarding its late results into the read, the entries
  // the two pairs share are flagged here, and the next decision takes the
  // registered write in place of the stale read.
  logic [1:0]              pick_hit_first;
  logic [1:0]              pick_hit_second;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pick_hit_first[j]  = decide_valid[j]
                        && (pick_cand[0].leg == decide_cand[j].leg)
                        && (pick_cand[0].side == decide_cand[j].side);
      pick_hit_second[j] = decide_valid[j]
                        && (pick_cand[1].leg == decide_cand[j].leg)
                        && (pick_cand[1].side == decide_cand[j].side);
    end
  end

  // All four bank reads are registered and each decision selects its own
  // bank, which keeps that select out of the read cycle.
  always_ff @(posedge clk) begin
    if (pick_valid[0]) begin
      decide_cand       <= pick_cand;
      decide_lane       <= pick_lane;
      decide_hit_first  <= pick_hit_first;
      decide_hit_second <= pick_hit_second;
      decide_bank_valid <= bank_read_valid;
      decide_bank_level <= bank_read_level;
    end
  end

  // Last table writes, kept while the next pair waits
  always_ff @(posedge clk) begin
    if (rst) begin
      last_write <= 2'b00;
    end else if (in_quote_ready) begin
      last_write <= {write_second, write_first};
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      last_write_valid[0] <= decide_first.valid;
      last_write_level[0] <= decide_first.level;
    end
    if (write_second) begin
      last_write_valid[1] <= decide_second.valid;
      last_write_level[1] <= decide_second.level;
    end
  end

  //----------------------------------------------------------------------------
  // Implied-in quotes
  //----------------------------------------------------------------------------

  always_comb begin
    in_quote_valid = {change_second, change_first};

    in_quote[0]            = '0;
    in_quote[0].valid      = 1'b1;
    in_quote[0].generation = 2'd1;
    in_quote[0].side       = cand_first.side;
    in_quote[0].leg        = cand_first.leg;
    in_quote[0].level      = decide_first.valid ? decide_first.level.level : '0;

    in_quote[1]            = '0;
    in_quote[1].valid      = 1'b1;
    in_quote[1].generation = 2'd1;
    in_quote[1].side       = cand_second.side;
    in_quote[1].leg        = cand_second.leg;
    in_quote[1].level      = decide_second.valid ? decide_second.level.level : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_changes <= 2'd0;
    end else begin
      best_changes <= {1'b0, change_first} + {1'b0, change_second};
    end
  end

  //----------------------------------------------------------------------------
  // Broadcast queue
  //----------------------------------------------------------------------------

  // Changes of the last cycle, one per leg. They are staged in registers to
  // keep the decision off the merge and credit logic, and count as waiting.
  logic                taken;
  logic                load_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_first  <= 1'b0;
      add_second <= 1'b0;
    end else begin
      add_first  <= change_first || (same_leg && change_second);
      add_second <= change_second && !same_leg;
    end
  end

  always_ff @(posedge clk) begin
    add_first_rescan  <= (change_first && decide_first.rescan)
                      || (same_leg && change_second && decide_second.rescan);
    add_second_rescan <= decide_second.rescan;
    add_first_own     <= change_first;
    add_first_other   <= same_leg && change_second;
    add_first_leg     <= cand_first.leg;
    add_second_leg    <= cand_second.leg;
    add_first_lane    <= decide_lane[0];
    add_second_lane   <= decide_lane[1];
  end

  logic                next_valid [PENDING];
  logic [LEG_W-1:0]    next_leg [PENDING];
  logic                next_rescan [PENDING];
  logic [OWED_W-1:0]   next_credit [PENDING][N_LANES];
  logic [2:0]          tail;
  logic                merged;

  always_comb begin
    // Request handshake
    taken        = request_valid && implied_broadcast_ready;
    load_request = pending_valid[0] && (!request_valid || implied_broadcast_ready) && !fire;

    for (int i = 0; i < PENDING; i++) begin
      next_valid[i]  = pending_valid[i];
      next_leg[i]    = pending_leg[i];
      next_rescan[i] = pending_rescan[i];
      for (int l = 0; l < N_LANES; l++) begin
        next_credit[i][l] = pending_credit[i][l];
      end
    end

    tail = '0;
    for (int i = 0; i < PENDING; i++) begin
      if (pending_valid[i]) begin
        tail = 3'(i + 1);
      end
    end

    // Merge into the waiting entry of the same leg, or open a new one. The
    // request on the port is not touched: a change to its leg waits here.
    merged = 1'b0;
    if (add_first) begin
      for (int i = 0; i < PENDING; i++) begin
        if (next_valid[i] && next_leg[i] == add_first_leg) begin
          merged         = 1'b1;
          next_rescan[i] = next_rescan[i] || add_first_rescan;
          if (add_first_own) begin
            next_credit[i][add_first_lane] = next_credit[i][add_first_lane] + OWED_W'(1);
          end
          if (add_first_other) begin
            next_credit[i][add_second_lane] = next_credit[i][add_second_lane] + OWED_W'(1);
          end
        end
      end
      if (!merged) begin
        for (int i = 0; i < PENDING; i++) begin
          if (tail == 3'(i)) begin
            next_valid[i]  = 1'b1;
            next_leg[i]    = add_first_leg;
            next_rescan[i] = add_first_rescan;
            for (int l = 0; l < N_LANES; l++) begin
              next_credit[i][l] = '0;
            end
            if (add_first_own) begin
              next_credit[i][add_first_lane] = OWED_W'(1);
            end
            if (add_first_other) begin
              next_credit[i][add_second_lane] = next_credit[i][add_second_lane] + OWED_W'(1);
            end
          end
        end
        tail = tail + 3'd1;
      end
    end

    merged = 1'b0;
    if (add_second) begin
      for (int i = 0; i < PENDING; i++) begin
        if (next_valid[i] && next_leg[i] == add_second_leg) begin
          merged         = 1'b1;
          next_rescan[i] = next_rescan[i] || add_second_rescan;
          next_credit[i][add_second_lane] = next_credit[i][add_second_lane] + OWED_W'(1);
        end
      end
      if (!merged) begin
        for (int i = 0; i < PENDING; i++) begin
          if (tail == 3'(i)) begin
            next_valid[i]  = 1'b1;
            next_leg[i]    = add_second_leg;
            next_rescan[i] = add_second_rescan;
            for (int l = 0; l < N_LANES; l++) begin
              next_credit[i][l] = '0;
            end
            next_credit[i][add_second_lane] = OWED_W'(1);
          end
        end
      end
    end
  end

  // The head entry moves to the request with the half read this cycle. No
  // decision fires in that cycle, so the read is current.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING; i++) begin
      if (load_request && i < PENDING - 1) begin
        pending_leg[i] <= next_leg[i + 1];
      end else begin
        pending_leg[i] <= next_leg[i];
      end
      if (rst) begin
        pending_valid[i]  <= 1'b0;
        pending_rescan[i] <= 1'b0;
        for (int l = 0; l < N_LANES; l++) begin
          pending_credit[i][l] <= '0;
        end
      end else if (load_request && i < PENDING - 1) begin
        pending_valid[i]  <= next_valid[i + 1];
        pending_rescan[i] <= next_rescan[i + 1];
        for (int l = 0; l < N_LANES; l++) begin
          pending_credit[i][l] <= next_credit[i + 1][l];
        end
      end else if (load_request) begin
        pending_valid[i]  <= 1'b0;
        pending_rescan[i] <= 1'b0;
        for (int l = 0; l < N_LANES; l++) begin
          pending_credit[i][l] <= '0;
        end
      end else begin
        pending_valid[i]  <= next_valid[i];
        pending_rescan[i] <= next_rescan[i];
        for (int l = 0; l < N_LANES; l++) begin
          pending_credit[i][l] <= next_credit[i][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      request_leg  <= pending_leg[0];
      request_half <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid  <= 1'b0;
      request_rescan <= 1'b0;
      for (int l = 0; l < N_LANES; l++) begin
        request_credit[l] <= '0;
      end
    end else if (load_request) begin
      request_valid  <= 1'b1;
      request_rescan <= next_rescan[0];
      for (int l = 0; l < N_LANES; l++) begin
        request_credit[l] <= next_credit[0][l];
      end
    end else if (taken) begin
      request_valid  <= 1'b0;
      request_rescan <= 1'b0;
      for (int l = 0; l < N_LANES; l++) begin
        request_credit[l] <= '0;
      end
    end
  end

  // Pending bits go out with the accepted broadcast, never ahead of it
  always_comb begin
    implied_broadcast_valid = request_valid;
    implied_broadcast_leg   = request_leg;
    implied_broadcast_half  = request_half;
    walk_pending_set        = '0;
    rescan_pending_set      = '0;
    if (taken) begin
      walk_pending_set[request_leg]   = 1'b1;
      rescan_pending_set[request_leg] = request_rescan;
    end
  end

  //----------------------------------------------------------------------------
  // Candidate credits
  //----------------------------------------------------------------------------

  // A candidate that changed no best is credited once decided, one cycle
  // later to keep the decision off the credit adder. One that did is
  // credited with the broadcast that carries its change.
  logic [1:0]         decided_credit [N_LANES];
  logic [1:0]         unchanged [N_LANES];
  logic [OWED_W-1:0]  owed_total [N_LANES];

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      unchanged[l] = {1'b0, decided_first && !decide_first.change && decide_lane[0] == LANE_W'(l)}
                   + {1'b0, decided_second && !decide_second.change && decide_lane[1] == LANE_W'(l)};
      owed_total[l] = owed[l] + OWED_W'(decided_credit[l]);
      if (taken) begin
        owed_total[l] = owed_total[l] + request_credit[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < N_LANES; l++) begin
      if (rst) begin
        decided_credit[l] <= 2'd0;
        owed[l]           <= '0;
        credit[l]         <= 2'd0;
      end else begin
        decided_credit[l] <= unchanged[l];
        if (owed_total[l] >= OWED_W'(2)) begin
          owed[l]   <= owed_total[l] - OWED_W'(2);
          credit[l] <= 2'd2;
        end else begin
          owed[l]   <= '0;
          credit[l] <= owed_total[l][1:0];
        end
      end
    end
  end

  assign candidate_credit = credit;

  //----------------------------------------------------------------------------
  // Idle
  //----------------------------------------------------------------------------

  always_comb begin
    idle = (decide_valid == 2'b00) && !pending_busy;
    for (int l = 0; l < N_LANES; l++) begin
      if (transport_valid[l] != 2'b00 || count[l] != '0 || owed[l] != '0
          || decided_credit[l] != 2'd0 || credit[l] != 2'd0) begin
        idle = 1'b0;
      end
    end
  end

endmodule
