//------------------------------------------------------------------------------
// ipe_strat_tx.sv
// Strategy link egress with per-lane conflating queues
//------------------------------------------------------------------------------

module ipe_strat_tx
  import ipe_pkg::*;
#(
  parameter int N_LANES = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                stop,

  input  logic [1:0]          quote_valid [N_LANES],
  input  lane_quote_t [1:0]   quote [N_LANES],
  output logic [1:0]          quote_credit [N_LANES],

  output logic                strat_out_valid,
  output logic [DATA_W-1:0]   strat_out_data,
  input  logic                strat_out_ready,

  output logic [1:0]          quotes_sent
);

  // The lane holds QUOTE_DEPTH credits. Two of its quotes wait in the
  // transport pair and the rest in the body.
  localparam int BODY   = QUOTE_DEPTH - 2;
  localparam int ROWS   = BODY / 2;
  localparam int OWED_W = $clog2(QUOTE_DEPTH + 1);

  function automatic logic [BODY-1:0] rotate(input logic [BODY-1:0] value, input int steps);
    logic [BODY-1:0] result;
    result = value;
    for (int i = 0; i < steps; i++) begin
      result = {result[BODY-2:0], result[BODY-1]};
    end
    return result;
  endfunction

  logic                out_valid;
  logic                out_free;
  logic                beat_load;
  logic [N_LANES-1:0]  first_pick;
  logic [N_LANES-1:0]  second_pick;
  logic [N_LANES-1:0]  same_pick;
  logic [N_LANES-1:0]  has_one;
  logic [N_LANES-1:0]  has_two;
  logic [N_LANES-1:0]  head_hit;
  logic [N_LANES-1:0]  head_odd;
  lane_quote_t         even_out [N_LANES];
  lane_quote_t         odd_out [N_LANES];

  // The port ready reaches only the output register, the pops at the queue
  // heads and the credit outcomes that the pops select.
  assign out_free  = !out_valid || strat_out_ready;
  assign beat_load = out_free && has_one != '0;

  //----------------------------------------------------------------------------
  // Lane queues
  //----------------------------------------------------------------------------

  // The transport pair takes the lane's two quote registers straight off the
  // wire, and the next cycle moves them into the body. A quote whose (index,
  // side) waits in the body overwrites that entry in place, the head entries
  // included. A head entry that leaves at the same edge stays in the body
  // with the new value for a later beat, so the compare never waits on the
  // pop.
  for (genvar l = 0; l < N_LANES; l++) begin : g_queue
    lane_quote_t         store [BODY];
    logic [BODY-1:0]     held;
    logic [BODY-1:0]     head_select;
    logic [BODY-1:0]     tail_select;

    lane_quote_t         first;
    lane_quote_t         second;
    logic                first_valid;
    logic                second_valid;

    // Transport pair drain
    logic                same_index;
    logic [BODY-1:0]     index_equal;
    logic [BODY-1:0]     first_equal;
    logic [BODY-1:0]     second_equal;
    logic                first_hit;
    logic                second_hit;
    logic                superseded;
    logic                first_append;
    logic                second_append;
    logic                first_moves;
    logic                second_moves;
    logic                first_stays;
    logic                second_stays;
    logic                room_one;
    logic                room_two;
    logic [BODY-1:0]     second_tail;
    logic [BODY-1:0]     first_write;
    logic [BODY-1:0]     second_write;
    logic [1:0]          appends;
    logic [1:0]          merged;
    logic [BODY-1:0]     hits;

    always_comb begin
      lane_quote_t entry;

      // The second quote is compared through the first one's index, which
      // it shares unless it was left behind by an earlier transfer. A quote
      // is left behind only when it matched no entry, and no entry of its
      // (index, side) can be appended while it waits.
      room_one    = (held & tail_select) == '0;
      room_two    = room_one && (held & rotate(tail_select, 1)) == '0;
      same_index  = first.index == second.index;
      for (int e = 0; e < BODY; e++) begin
        entry           = store[e];
        index_equal[e]  = held[e] && entry.index == first.index;
        first_equal[e]  = index_equal[e] && entry.side == first.side;
        second_equal[e] = index_equal[e] && entry.side == second.side && same_index;
      end

      // An equal index and side in the pair mean that the second quote is
      // older, and it is dropped
      superseded = first_valid && second_valid && same_index && first.side == second.side;
      first_hit  = first_valid && first_equal != '0;
      second_hit = second_valid && second_equal != '0 && !superseded;
      hits       = (first_valid ? first_equal : '0) | (second_valid ? second_equal : '0);

      first_moves   = first_valid && (first_hit || room_one);
      first_append  = first_moves && !first_hit;
      second_moves  = second_valid && (superseded || second_hit
                                       || (first_append ? room_two : room_one));
      second_append = second_moves && !second_hit && !superseded;
      first_stays   = first_valid && !first_moves;
      second_stays  = second_valid && !second_moves;

      second_tail = first_append ? rotate(tail_select, 1) : tail_select;
      for (int e = 0; e < BODY; e++) begin
        first_write[e]  = first_hit ? first_equal[e] && first_moves : first_append && tail_select[e];
        second_write[e] = second_hit ? second_equal[e] && second_moves : second_append && second_tail[e];
      end

      appends = 2'(first_append) + 2'(second_append);
      merged  = 2'(first_moves && first_hit) + 2'(second_moves && (second_hit || superseded));
    end

    // The lane sends a second quote only when the pair is empty, and a single
    // quote only when its first register is free, because its credits cover
    // the pair and the body. A first quote left behind therefore moves to the
    // second register.
    always_ff @(posedge clk) begin
      if (!(first_stays && second_stays)) begin
        first <= quote[l][0];
      end
      if (!second_stays) begin
        second <= first_stays ? first : quote[l][1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        first_valid  <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        first_valid  <= (first_stays && second_stays) || quote_valid[l][0];
        second_valid <= second_stays || first_stays || quote_valid[l][1];
      end
    end

    // Body entries
    always_ff @(posedge clk) begin
      for (int e = 0; e < BODY; e++) begin
        if (first_write[e] || second_write[e]) begin
          store[e] <= (first & {$bits(lane_quote_t){first_write[e]}})
                    | (second & {$bits(lane_quote_t){second_write[e]}});
        end
      end
    end

    // Pops at the head. The body fills from the head without gaps, so its
    // held bits at the head and the tail give the counts.
    logic [1:0]             pops;
    logic [BODY-1:0]        popped;
    logic [BODY-1:0]        next_popped;
    logic                   next_hit;
    logic [2:0][1:0]        advance;
    logic [2:0][BODY-1:0]   head_next;
    logic [OWED_W-1:0]      owed;
    logic [OWED_W-1:0]      owed_total;
    logic [1:0]             credit;

    always_comb begin
      pops = 2'd0;
      if (beat_load && first_pick[l]) begin
        pops = same_pick[l] ? 2'd2 : 2'd1;
      end else if (beat_load && second_pick[l]) begin
        pops = 2'd1;
      end
      popped = (pops != 2'd0 ? head_select : '0) | (pops == 2'd2 ? next_popped : '0);
    end

    // A popped entry that is overwritten at the same edge stays in the body
    // as the new head. A hit at the head keeps the lane to one pop, so only
    // the last popped entry can stay and no gap opens. The outcomes for one
    // and two pops carry these cases, and the pops only select one.
    assign head_hit[l] = (hits & head_select) != '0;
    assign next_hit    = (hits & rotate(head_select, 1)) != '0;
    assign next_popped = head_hit[l] ? '0 : rotate(head_select, 1);

    always_comb begin
      advance[0] = 2'd0;
      advance[1] = head_hit[l] ? 2'd0 : 2'd1;
      advance[2] = head_hit[l] ? 2'd0 : (next_hit ? 2'd1 : 2'd2);
      for (int p = 0; p < 3; p++) begin
        case (advance[p])
          2'd0:    head_next[p] = head_select;
          2'd1:    head_next[p] = rotate(head_select, 1);
          default: head_next[p] = rotate(head_select, 2);
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held        <= '0;
        head_select <= BODY'(1);
        tail_select <= BODY'(1);
      end else begin
        held <= (held & ~popped) | first_write | second_write;
        case (pops)
          2'd0:    head_select <= head_next[0];
          2'd1:    head_select <= head_next[1];
          default: head_select <= head_next[2];
        endcase
        case (appends)
          2'd0:    tail_select <= tail_select;
          2'd1:    tail_select <= rotate(tail_select, 1);
          default: tail_select <= rotate(tail_select, 2);
        endcase
      end
    end

    // Credits, up to three a cycle, for quotes that left or were replaced.
    // The three outcomes of the pops are formed ahead, and the port ready
    // only selects one. An entry that stays returns no credit for its pop.
    logic [2:0][OWED_W-1:0] owed_next;
    logic [2:0][1:0]        credit_next;

    always_comb begin
      for (int p = 0; p < 3; p++) begin
        owed_total = owed + OWED_W'(merged) + OWED_W'(advance[p]);
        if (owed_total >= OWED_W'(3)) begin
          owed_next[p]   = owed_total - OWED_W'(3);
          credit_next[p] = 2'd3;
        end else begin
          owed_next[p]   = '0;
          credit_next[p] = owed_total[1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        owed   <= '0;
        credit <= 2'd0;
      end else begin
        case (pops)
          2'd0:    {owed, credit} <= {owed_next[0], credit_next[0]};
          2'd1:    {owed, credit} <= {owed_next[1], credit_next[1]};
          default: {owed, credit} <= {owed_next[2], credit_next[2]};
        endcase
      end
    end

    // Even and odd banks, each read at the row of its head position
    logic [BODY-1:0]  bank_select;

    always_comb begin
      bank_select = head_select | rotate(head_select, 1);
      even_out[l] = '0;
      odd_out[l]  = '0;
      for (int r = 0; r < ROWS; r++) begin
        even_out[l] = even_out[l] | (store[2*r] & {$bits(lane_quote_t){bank_select[2*r]}});
        odd_out[l]  = odd_out[l] | (store[2*r+1] & {$bits(lane_quote_t){bank_select[2*r+1]}});
      end
      head_odd[l] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        head_odd[l] = head_odd[l] | head_select[2*r+1];
      end
    end

    assign has_one[l]      = (held & head_select) != '0;
    assign has_two[l]      = (held & rotate(head_select, 1)) != '0;
    assign quote_credit[l] = credit;
  end

  //----------------------------------------------------------------------------
  // Round robin over lanes, two quotes per beat
  //----------------------------------------------------------------------------

  // The second quote comes from the next lane in the rotation, or from the
  // first lane again when it alone holds two.
  logic [N_LANES-1:0]  favoured;
  logic [N_LANES-1:0]  remaining;
  logic                second_found;
  logic                pair;

  always_comb begin
    first_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (has_one[l] && favoured[l]) begin
        first_pick = N_LANES'(1) << l;
      end
    end

    remaining   = has_one & ~first_pick;
    second_pick = '0;
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end
    for (int l = N_LANES - 1; l >= 0; l--) begin
      if (remaining[l] && favoured[l]) begin
        second_pick = N_LANES'(1) << l;
      end
    end

    // The lane's second entry is dropped from the beat when its head takes a
    // hit, because the head then stays. The hit is applied after the pick,
    // which keeps the compare off the round robin.
    second_found = second_pick != '0;
    same_pick    = second_found ? '0 : (first_pick & has_two);
    pair         = second_found || (same_pick & ~head_hit) != '0;
  end

  //----------------------------------------------------------------------------
  // Output register
  //----------------------------------------------------------------------------

  lane_quote_t        chosen_first;
  lane_quote_t        chosen_second;
  logic [LANE_W-1:0]  first_lane;
  logic [LANE_W-1:0]  second_lane;
  logic [LANE_W-1:0]  last_lane;
  out_quote_t         out_first;
  out_quote_t         out_second;
  logic [DATA_W-1:0]  beat;
  logic [DATA_W-1:0]  out_data;

  // Slot 0 is the first lane's head, slot 1 the second lane's head or the
  // first lane's next entry, taken from whichever bank holds it.
  always_comb begin
    chosen_first  = '0;
    chosen_second = '0;
    first_lane    = '0;
    second_lane   = '0;
    for (int l = 0; l < N_LANES; l++) begin
      chosen_first  = chosen_first
                    | (even_out[l] & {$bits(lane_quote_t){first_pick[l] && !head_odd[l]}})
                    | (odd_out[l] & {$bits(lane_quote_t){first_pick[l] && head_odd[l]}});
      chosen_second = chosen_second
                    | (even_out[l] & {$bits(lane_quote_t){(second_pick[l] && !head_odd[l])
                                                          || (same_pick[l] && head_odd[l])}})
                    | (odd_out[l] & {$bits(lane_quote_t){(second_pick[l] && head_odd[l])
                                                         || (same_pick[l] && !head_odd[l])}});
      first_lane    = first_lane | (LANE_W'(l) & {LANE_W{first_pick[l]}});
      second_lane   = second_lane | (LANE_W'(l) & {LANE_W{second_pick[l] || same_pick[l]}});
    end
    last_lane = second_found ? second_lane : first_lane;

    out_first            = '0;
    out_first.valid      = 1'b1;
    out_first.generation = chosen_first.generation;
    out_first.side       = chosen_first.side;
    out_first.strategy   = {first_lane, chosen_first.index};
    out_first.level      = chosen_first.level;

    out_second            = '0;
    out_second.valid      = pair;
    out_second.generation = chosen_second.generation;
    out_second.side       = chosen_second.side;
    out_second.strategy   = {second_lane, chosen_second.index};
    out_second.level      = chosen_second.level;

    beat          = '0;
    beat[159:156] = PKT_IMPLIED_OUT;
    beat[71:0]    = out_first;
    beat[143:72]  = out_second;
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      out_data <= beat;
    end
  end

  // The stop input clears the valid in the cycle after rst_n is sampled low
  logic  out_pair;

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      out_valid   <= 1'b0;
      out_pair    <= 1'b0;
      favoured    <= '1;
      quotes_sent <= 2'd0;
    end else begin
      if (out_free) begin
        out_valid <= has_one != '0;
        out_pair  <= pair;
      end
      if (beat_load) begin
        for (int l = 0; l < N_LANES; l++) begin
          favoured[l] <= LANE_W'(l) > last_lane;
        end
      end
      quotes_sent <= (out_valid && strat_out_ready) ? (out_pair ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  assign strat_out_valid = out_valid;
  assign strat_out_data  = out_data;

endmodule
