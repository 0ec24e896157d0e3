//------------------------------------------------------------------------------
// ipe_model_pkg.sv
// Reference model of implied prices at quiescence
//------------------------------------------------------------------------------

package ipe_model_pkg;

  import ipe_pkg::*;

  //----------------------------------------------------------------------------
  // Sizes and limits
  //----------------------------------------------------------------------------

  localparam int     MODEL_LANES = 6;
  localparam int     MODEL_IDS   = 2048;
  localparam longint PRICE_MIN   = -(64'sd1 <<< 31);
  localparam longint PRICE_MAX   = (64'sd1 <<< 31) - 1;
  localparam longint QTY_MAX     = (64'sd1 <<< 22) - 1;

  // Candidate order of one evaluation
  localparam int A_BID   = 0;
  localparam int A_OFFER = 1;
  localparam int B_BID   = 2;
  localparam int B_OFFER = 3;

  //----------------------------------------------------------------------------
  // State
  //----------------------------------------------------------------------------

  strat_def_t     definition [MODEL_IDS];
  book_t          leg_book   [NUM_LEGS];
  book_t          strat_book [MODEL_IDS];

  implied_level_t best_bid   [NUM_LEGS];
  implied_level_t best_offer [NUM_LEGS];
  out_level_t     out_bid    [MODEL_IDS];
  out_level_t     out_offer  [MODEL_IDS];

  // A definition write takes effect when the block applies it, some time
  // after it is accepted, and quotes priced under the old definition can
  // still be on their way out (IPE Interface Specification, section 8).
  // Until the next quiet point a strategy may therefore quote under either
  // definition, and so may its legs.
  bit             may_price  [MODEL_IDS];
  bit             leg_priced [NUM_LEGS];

  //----------------------------------------------------------------------------
  // Arithmetic
  //----------------------------------------------------------------------------

  function automatic longint price_of(level_t level);
    return longint'($signed(level.price));
  endfunction

  function automatic longint qty_of(level_t level);
    return longint'({42'd0, level.qty});
  endfunction

  function automatic bit is_empty(level_t level);
    return level.qty == '0;
  endfunction

  function automatic longint floor_div(longint num, longint den);
    longint quotient;
    quotient = num / den;
    if ((num % den) != 0 && num < 0)
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic longint ceil_div(longint num, longint den);
    longint quotient;
    quotient = num / den;
    if ((num % den) != 0 && num > 0)
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // Quantities saturate, then the range rule and a zero quantity give EMPTY
  function automatic level_t make_level(longint price, longint qty);
    level_t level;
    level = '0;
    if (qty > QTY_MAX)
      qty = QTY_MAX;
    if (qty > 0 && price >= PRICE_MIN && price <= PRICE_MAX) begin
      level.price = price[31:0];
      level.qty   = qty[21:0];
    end
    return level;
  endfunction

  // 1 when a (tie key key_a) is strictly better than b (tie key key_b)
  function automatic bit better(bit offer, level_t a, int key_a, level_t b, int key_b);
    longint price_a;
    longint price_b;
    if (is_empty(a))
      return 1'b0;
    if (is_empty(b))
      return 1'b1;
    price_a = price_of(a);
    price_b = price_of(b);
    if (price_a != price_b)
      return offer ? (price_a < price_b) : (price_a > price_b);
    if (a.qty != b.qty)
      return a.qty > b.qty;
    return key_a < key_b;
  endfunction

  //----------------------------------------------------------------------------
  // Strategy identifiers
  //----------------------------------------------------------------------------

  function automatic int strategy_id(int lane, int index);
    return (lane << INDEX_W) | index;
  endfunction

  function automatic bit id_exists(int id);
    return (id >> INDEX_W) < MODEL_LANES;
  endfunction

  function automatic bit is_active(int id);
    return id_exists(id) && definition[id].enable;
  endfunction

  //----------------------------------------------------------------------------
  // Implied-in candidates
  //----------------------------------------------------------------------------

  function automatic implied_level_t candidate(int id, int which);
    strat_def_t     def;
    implied_level_t result;
    book_t          own;
    book_t          book_a;
    book_t          book_b;
    longint         ratio_a;
    longint         ratio_b;

    def     = definition[id];
    own     = strat_book[id];
    book_a  = leg_book[def.leg_a];
    book_b  = leg_book[def.leg_b];
    ratio_a = longint'(def.ratio_a_m1) + 1;
    ratio_b = longint'(def.ratio_b_m1) + 1;

    result        = '0;
    result.source = id[STRAT_W-1:0];
    result.origin = (which == A_BID || which == A_OFFER) ? def.leg_b : def.leg_a;
    if (!is_active(id))
      return result;

    case (which)
      A_BID:
        if (!is_empty(own.bid) && !is_empty(book_b.bid))
          result.level = make_level(
            floor_div(price_of(own.bid) + ratio_b * price_of(book_b.bid), ratio_a),
            ratio_a * min2(qty_of(own.bid), qty_of(book_b.bid) / ratio_b));
      A_OFFER:
        if (!is_empty(own.offer) && !is_empty(book_b.offer))
          result.level = make_level(
            ceil_div(price_of(own.offer) + ratio_b * price_of(book_b.offer), ratio_a),
            ratio_a * min2(qty_of(own.offer), qty_of(book_b.offer) / ratio_b));
      B_BID:
        if (!is_empty(own.offer) && !is_empty(book_a.bid))
          result.level = make_level(
            floor_div(ratio_a * price_of(book_a.bid) - price_of(own.offer), ratio_b),
            ratio_b * min2(qty_of(own.offer), qty_of(book_a.bid) / ratio_a));
      default:
        if (!is_empty(own.bid) && !is_empty(book_a.offer))
          result.level = make_level(
            ceil_div(ratio_a * price_of(book_a.offer) - price_of(own.bid), ratio_b),
            ratio_b * min2(qty_of(own.bid), qty_of(book_a.offer) / ratio_a));
    endcase
    return result;
  endfunction

  //----------------------------------------------------------------------------
  // Implied-in bests
  //----------------------------------------------------------------------------

  // Ascending ids, so an equal level keeps the lower source
  function automatic void compute_bests();
    implied_level_t cand;
    int             leg;
    bit             offer;

    for (int x = 0; x < NUM_LEGS; x++) begin
      best_bid[x]   = '0;
      best_offer[x] = '0;
    end

    for (int id = 0; id < MODEL_IDS; id++) begin
      if (!is_active(id))
        continue;
      for (int which = 0; which < 4; which++) begin
        cand  = candidate(id, which);
        leg   = (which == A_BID || which == A_OFFER) ? int'(definition[id].leg_a) : int'(definition[id].leg_b);
        offer = (which == A_OFFER || which == B_OFFER);
        if (offer) begin
          if (better(1'b1, cand.level, id, best_offer[leg].level, int'(best_offer[leg].source)))
            best_offer[leg] = cand;
        end else begin
          if (better(1'b0, cand.level, id, best_bid[leg].level, int'(best_bid[leg].source)))
            best_bid[leg] = cand;
        end
      end
    end
  endfunction

  //----------------------------------------------------------------------------
  // Implied-out sides
  //----------------------------------------------------------------------------

  // Combination of a bought level on leg A and a sold level on leg B
  function automatic void combine(bit offer, int generation, level_t level_a, level_t level_b,
                                  longint ratio_a, longint ratio_b, longint cap,
                                  inout out_level_t winner);
    longint     qty;
    out_level_t trial;
    if (is_empty(level_a) || is_empty(level_b))
      return;
    qty = min2(qty_of(level_a) / ratio_a, qty_of(level_b) / ratio_b);
    qty = min2(qty, cap);
    trial            = '0;
    trial.level      = make_level(ratio_a * price_of(level_a) - ratio_b * price_of(level_b), qty);
    trial.generation = is_empty(trial.level) ? 2'd0 : generation[1:0];
    if (better(offer, trial.level, generation, winner.level, int'(winner.generation)))
      winner = trial;
  endfunction

  // An implied-in level is usable unless its origin is the strategy's other leg
  function automatic level_t usable(implied_level_t implied, int other_leg);
    if (int'(implied.origin) == other_leg)
      return '0;
    return implied.level;
  endfunction

  function automatic out_level_t implied_out(int id, bit offer);
    strat_def_t def;
    out_level_t winner;
    book_t      book_a;
    book_t      book_b;
    level_t     implied_a;
    level_t     implied_b;
    longint     ratio_a;
    longint     ratio_b;
    longint     cap;

    winner = '0;
    if (!is_active(id))
      return winner;

    def     = definition[id];
    book_a  = leg_book[def.leg_a];
    book_b  = leg_book[def.leg_b];
    ratio_a = longint'(def.ratio_a_m1) + 1;
    ratio_b = longint'(def.ratio_b_m1) + 1;
    cap     = longint'({42'd0, def.qty_cap});

    if (!offer) begin
      implied_a = usable(best_bid[def.leg_a], int'(def.leg_b));
      implied_b = usable(best_offer[def.leg_b], int'(def.leg_a));
      combine(1'b0, 1, book_a.bid, book_b.offer, ratio_a, ratio_b, cap, winner);
      combine(1'b0, 2, implied_a,  book_b.offer, ratio_a, ratio_b, cap, winner);
      combine(1'b0, 2, book_a.bid, implied_b,    ratio_a, ratio_b, cap, winner);
    end else begin
      implied_a = usable(best_offer[def.leg_a], int'(def.leg_b));
      implied_b = usable(best_bid[def.leg_b], int'(def.leg_a));
      combine(1'b1, 1, book_a.offer, book_b.bid, ratio_a, ratio_b, cap, winner);
      combine(1'b1, 2, implied_a,    book_b.bid, ratio_a, ratio_b, cap, winner);
      combine(1'b1, 2, book_a.offer, implied_b,  ratio_a, ratio_b, cap, winner);
    end
    return winner;
  endfunction

  //----------------------------------------------------------------------------
  // State handling
  //----------------------------------------------------------------------------

  // Strategies and legs that can quote, from the definitions alone
  function automatic void mark_quiet();
    for (int x = 0; x < NUM_LEGS; x++)
      leg_priced[x] = 1'b0;
    for (int id = 0; id < MODEL_IDS; id++) begin
      may_price[id] = is_active(id);
      if (may_price[id]) begin
        leg_priced[definition[id].leg_a] = 1'b1;
        leg_priced[definition[id].leg_b] = 1'b1;
      end
    end
  endfunction

  function automatic void write_definition(int id, strat_def_t def);
    definition[id] = def;
    if (def.enable) begin
      may_price[id]         = 1'b1;
      leg_priced[def.leg_a] = 1'b1;
      leg_priced[def.leg_b] = 1'b1;
    end
  endfunction

  function automatic void model_reset();
    for (int id = 0; id < MODEL_IDS; id++) begin
      definition[id] = '0;
      strat_book[id] = '0;
      out_bid[id]    = '0;
      out_offer[id]  = '0;
    end
    for (int x = 0; x < NUM_LEGS; x++) begin
      leg_book[x]   = '0;
      best_bid[x]   = '0;
      best_offer[x] = '0;
    end
    mark_quiet();
  endfunction

  // Quiescent state: implied-in bests first, then every implied-out side
  function automatic void settle();
    compute_bests();
    for (int id = 0; id < MODEL_IDS; id++) begin
      out_bid[id]   = implied_out(id, 1'b0);
      out_offer[id] = implied_out(id, 1'b1);
    end
  endfunction

endpackage
